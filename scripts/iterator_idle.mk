# -----------------------------------------------------------------------------
# iterator_idle.mk : idle cycle checks of the layout iterator
# -----------------------------------------------------------------------------

# =============================================================================
# Idle cycle of the layout iterator
# =============================================================================

ITERATOR_IDLE_DIR      ?= $(BUILD_PATH)/iterator_idle
ITERATOR_IDLE_FILES     = rtl/rndv_pkg.sv rtl/clock_gate.sv sim/ICGx2_ASAP7_75t_L.sv
ITERATOR_IDLE_TIMEOUT   = 120

# Testbench run on one copy of the unit (run folder, iterator source)
iterator_idle_run = mkdir -p $(1) && cd $(1) && timeout $(ITERATOR_IDLE_TIMEOUT) \
  $(call run_simulation,iterator_idle_tb,$(abspath $(ITERATOR_IDLE_FILES)) $(2) \
  $(CURDIR)/scripts/iterator_idle_tb.sv) > run.log 2>&1; \
  $(call check_verdict,iterator_idle,$(1)/run.log,$(1)/verdict,$(1)/run.log)

.PHONY: iterator-idle iterator-idle-release

iterator-idle:
	@mkdir -p $(ITERATOR_IDLE_DIR)
	@$(call iterator_idle_run,$(ITERATOR_IDLE_DIR)/rtl,$(abspath rtl/layout_iterator.sv))

# Release 1.2 itself leaves a resumed single-run section idle one cycle late,
# so it must fail on the testbench's own verdict, with late idles and with no
# other miss.
ITERATOR_IDLE_RELEASE_DIR  = $(ITERATOR_IDLE_DIR)/release
ITERATOR_IDLE_RELEASE_RTL  = $(ITERATOR_IDLE_RELEASE_DIR)/layout_iterator.sv
RELEASE_1_2_COMMIT         = 2dd686f

iterator-idle-release:
	@rm -rf $(ITERATOR_IDLE_RELEASE_DIR) && mkdir -p $(ITERATOR_IDLE_RELEASE_DIR)
	@git show $(RELEASE_1_2_COMMIT):rtl/layout_iterator.sv > $(ITERATOR_IDLE_RELEASE_RTL) \
	  || { echo "iterator-idle-release: no release 1.2 unit at $(RELEASE_1_2_COMMIT)"; exit 1; }
	@if ( $(call iterator_idle_run,$(ITERATOR_IDLE_RELEASE_DIR),$(ITERATOR_IDLE_RELEASE_RTL)) ) \
	     > $(ITERATOR_IDLE_RELEASE_DIR)/make.out 2>&1; then \
	   echo "iterator-idle-release: release 1.2 passed"; exit 1; \
	 fi; \
	 grep -E '^FAIL iterator_idle' $(ITERATOR_IDLE_RELEASE_DIR)/verdict; \
	 pattern='^FAIL iterator_idle: ([0-9]+) misses, ([0-9]+) late idles.*'; \
	 misses=$$(sed -nE "s/$$pattern/\1/p" $(ITERATOR_IDLE_RELEASE_DIR)/verdict); \
	 late=$$(sed -nE "s/$$pattern/\2/p" $(ITERATOR_IDLE_RELEASE_DIR)/verdict); \
	 if [ -z "$$late" ] || grep -qE '^FAIL .*(run ended with status|no verdict)' $(ITERATOR_IDLE_RELEASE_DIR)/verdict; then \
	   echo "iterator-idle-release: the testbench did not reach its verdict"; exit 1; \
	 fi; \
	 if [ "$$late" -eq 0 ] || [ "$$misses" -ne "$$late" ]; then \
	   echo "iterator-idle-release: $$misses misses, of which $$late late idles"; exit 1; \
	 fi; \
	 echo "iterator-idle-release: release 1.2 failed on the testbench's verdict with $$late late idles"
