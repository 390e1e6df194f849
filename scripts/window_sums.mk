# -----------------------------------------------------------------------------
# window_sums.mk : saturating window sums of flow control
# -----------------------------------------------------------------------------

# =============================================================================
# Window sums of flow control
# =============================================================================

# flow_control alone on its own testbench, with the window SRAM and the clock
# gate models. WINDOW_SUMS_RTL names another copy of the unit.
WINDOW_SUMS_RTL     ?= rtl/flow_control.sv
WINDOW_SUMS_DIR     ?= $(BUILD_PATH)/window_sums
WINDOW_SUMS_FILES    = rtl/rndv_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv
WINDOW_SUMS_TOP      = window_sums_tb
WINDOW_SUMS_THREADS  = 4
WINDOW_SUMS_TIMEOUT  = 120

# Build and run on one copy of the unit (run folder, unit source). A build
# that fails leaves its own FAIL line as the run's result.
window_sums_run = rm -rf $(1) && mkdir -p $(1) && cd $(1) && \
  { timeout $(WINDOW_SUMS_TIMEOUT) $(run_verilate) --binary --timing -Wno-fatal -j $(WINDOW_SUMS_THREADS) \
      --top-module $(WINDOW_SUMS_TOP) --Mdir obj -o $(WINDOW_SUMS_TOP) $(RTL_MODELS) \
      $(abspath $(WINDOW_SUMS_FILES)) $(2) $(CURDIR)/scripts/window_sums_tb.sv > build.log 2>&1 \
    || { status=$$?; tail -20 build.log; \
         echo "FAIL window_sums: the build ended with status $$status, see $(1)/build.log" > run.log; false; }; } && \
  timeout $(WINDOW_SUMS_TIMEOUT) obj/$(WINDOW_SUMS_TOP) > run.log 2>&1; \
  $(call check_verdict,window_sums,$(1)/run.log,$(1)/verdict,$(1)/run.log)

.PHONY: window-sums window-sums-bad

window-sums:
	@$(call window_sums_run,$(WINDOW_SUMS_DIR),$(abspath $(WINDOW_SUMS_RTL)))

# Each mutant wraps one sum at 2^32 again and must fail on the testbench's
# own verdict, with misses at that sum's checks only
WINDOW_SUMS_BAD_DIR  = $(BUILD_PATH)/window_sums_bad
WINDOW_SUMS_MUTANTS  = take copy load write_back drain
WINDOW_SUMS_LABELS   = take sum|copy sum|load sum|write-back sum|drain sum|setup

window-sums-bad:
	@rm -rf $(WINDOW_SUMS_BAD_DIR) && mkdir -p $(WINDOW_SUMS_BAD_DIR)
	@status=0; \
	 for mutant in $(WINDOW_SUMS_MUTANTS); do \
	   dir=$(WINDOW_SUMS_BAD_DIR)/$$mutant; \
	   sum="$$(echo $$mutant | tr _ -) sum"; \
	   mkdir -p $$dir; \
	   if ! patch -s -o $$dir/flow_control.sv rtl/flow_control.sv scripts/window_sums_$${mutant}_mutant.patch; then \
	     echo "window-sums-bad: the $$mutant mutant does not apply"; status=1; continue; \
	   fi; \
	   if ( $(call window_sums_run,$$dir/run,$$dir/flow_control.sv) ) > $$dir/make.out 2>&1; then \
	     echo "window-sums-bad: the $$mutant mutant passed"; status=1; continue; \
	   fi; \
	   verdict=$$(grep -E '^FAIL window_sums' $$dir/run/verdict | head -n 1); \
	   echo "$$verdict"; \
	   if ! echo "$$verdict" | grep -qE '^FAIL window_sums: [0-9]+ misses \(' || \
	      grep -qE '^FAIL .*(run ended with status|no verdict)' $$dir/run/verdict; then \
	     echo "window-sums-bad: the testbench did not reach its verdict on the $$mutant mutant"; status=1; continue; \
	   fi; \
	   own=$$(echo "$$verdict" | grep -oE "[(] ?$$sum [0-9]+|, $$sum [0-9]+" | grep -oE '[0-9]+$$'); \
	   elsewhere=$$(echo "$$verdict" | grep -oE '($(WINDOW_SUMS_LABELS)) [0-9]+' | grep -v "^$$sum " \
	                | awk '{ total += $$NF } END { print total + 0 }'); \
	   stray=$$(grep '^ERROR' $$dir/run/run.log | grep -cv "^ERROR $$sum: "); \
	   if [ -z "$$own" ] || [ "$$own" -eq 0 ] || [ "$$elsewhere" -ne 0 ] || [ "$$stray" -ne 0 ]; then \
	     grep '^ERROR' $$dir/run/run.log | grep -v "^ERROR $$sum: " | head -n 5; \
	     echo "window-sums-bad: the $$mutant mutant failed $${own:-no} $$sum checks and $$elsewhere other checks"; \
	     status=1; continue; \
	   fi; \
	   echo "window-sums-bad: the $$mutant mutant failed at $$own $$sum checks and nowhere else"; \
	 done; \
	 exit $$status
