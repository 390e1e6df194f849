# -----------------------------------------------------------------------------
# bench.mk : completion cases of the testbench on patched and release RTL
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# The bench patch applies to a copy of tb/. The patched RTL is the ECO's copy
# when one has been made, and a copy of this file's own otherwise.
ECO_BENCH_PATCH    = eco/bench/completion_cases.patch
ECO_BENCH_DIR     ?= $(ECO_DIR)/tb
ECO_BENCH_ROOT     = $(ECO_DIR)/bench
ECO_BENCH_OWN_RTL  = $(ECO_BENCH_ROOT)/rtl
ifeq ($(origin ECO_BENCH_RTL),undefined)
ECO_BENCH_RTL     := $(if $(wildcard $(ECO_RTL_DIR)/*.sv),$(ECO_RTL_DIR),$(ECO_BENCH_OWN_RTL))
endif
ECO_BENCH_RELEASE_RTL ?= $(CURDIR)/rtl

ECO_BENCH_TOP     := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["bench"]["top"])')
ECO_BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
ECO_BENCH_RUN      = +test=completion
ECO_BENCH_PERIODS  = 1.0 0.909
ECO_BENCH_THREADS  = 4
ECO_BENCH_TIMEOUT  = 300

# Each build takes ECO_BENCH_THREADS threads and each run one, so the targets
# are meant to run without make -j.
ECO_BENCH_BASE     = $(ECO_BENCH_ROOT)/base
ECO_BENCH_PATCHED  = $(ECO_BENCH_ROOT)/patched
ECO_BENCH_RELEASE  = $(ECO_BENCH_ROOT)/release
ECO_BENCH_CYCLES   = $(ECO_BENCH_ROOT)/cycles

.PHONY: eco-bench eco-bench-release eco-bench-cycles

# =============================================================================
# Patched testbench and RTL
# =============================================================================

# Content stamps, as in the Makefile, so that a copy or a build is made again
# when its inputs or the list of them change
$(ECO_BENCH_ROOT)/tb.inputs: $(ECO_BENCH_PATCH) $(ECO_BENCH_FILES) FORCE
	$(call content_stamp,$(ECO_BENCH_PATCH) $(ECO_BENCH_FILES),$(ECO_BENCH_PATCH) $(ECO_BENCH_FILES))

$(ECO_BENCH_ROOT)/rtl.inputs: $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(call content_stamp,$(ECO_PATCHES) $(RTL_FILES),$(ECO_PATCHES) $(RTL_FILES))

$(ECO_BENCH_DIR): $(ECO_BENCH_ROOT)/tb.inputs
	rm -rf $@ $@.work && mkdir -p $@.work
	cp -r tb $@.work/
	patch -s -p1 --no-backup-if-mismatch -d $@.work -i $(CURDIR)/$(ECO_BENCH_PATCH)
	mv $@.work/tb $@ && rmdir $@.work && touch $@

$(ECO_BENCH_OWN_RTL): $(ECO_BENCH_ROOT)/rtl.inputs
	rm -rf $@ $@.work && mkdir -p $@.work
	cp -r rtl $@.work/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $@.work -i $(CURDIR)/$$patch || exit 1; \
	done
	mv $@.work/rtl $@ && rmdir $@.work && touch $@

# The copies' files come with their folders
$(ECO_BENCH_DIR)/%: | $(ECO_BENCH_DIR) ;
$(ECO_BENCH_OWN_RTL)/%: | $(ECO_BENCH_OWN_RTL) ;

# An ECO copy of the RTL must hold what rtl/ and the patches give
eco_bench_same_rtl = for file in $(notdir $(RTL_FILES)); do \
  cmp -s $(ECO_BENCH_RTL)/$$file $(ECO_BENCH_OWN_RTL)/$$file || { \
    echo "eco-bench: $(ECO_BENCH_RTL)/$$file differs from rtl/ with $(ECO_PATCHES) applied"; exit 1; }; \
done

# =============================================================================
# Builds
# =============================================================================

# Sources of a build (testbench folder, RTL folder), and the build (folder,
# testbench folder, RTL folder)
eco_bench_sources = $(RTL_MODELS) $(addprefix $(2)/,$(notdir $(RTL_FILES))) $(addprefix $(1)/,$(notdir $(ECO_BENCH_FILES)))

define eco_bench_build
$(1)/inputs: $(call eco_bench_sources,$(2),$(3)) FORCE
	$$(call content_stamp,$(ECO_BENCH_TOP) $(ECO_BENCH_THREADS) $(call eco_bench_sources,$(2),$(3)),\
	  $(call eco_bench_sources,$(2),$(3)))

$(1)/obj/$(ECO_BENCH_TOP): $(1)/inputs
	@test -n "$(ECO_BENCH_TOP)" -a -n "$(ECO_BENCH_FILES)" || { echo "eco-bench: no bench in $(DESIGN_FILE)"; exit 1; }
	rm -rf $(1)/obj
	$$(run_verilate) --binary --timing -Wno-fatal -j $(ECO_BENCH_THREADS) --top-module $(ECO_BENCH_TOP) \
	  --Mdir $(1)/obj -o $(ECO_BENCH_TOP) $(call eco_bench_sources,$(2),$(3)) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "eco-bench: the build in $(1) failed"; exit 1; }
endef

$(eval $(call eco_bench_build,$(ECO_BENCH_BASE),$(CURDIR)/tb,$(CURDIR)/rtl))
$(eval $(call eco_bench_build,$(ECO_BENCH_PATCHED),$(ECO_BENCH_DIR),$(ECO_BENCH_RTL)))
$(eval $(call eco_bench_build,$(ECO_BENCH_RELEASE),$(ECO_BENCH_DIR),$(ECO_BENCH_RELEASE_RTL)))

# =============================================================================
# Runs
# =============================================================================

# One run (binary, plusargs, period, log). It sets code, millis, verdict,
# cycles, counts and broke, which is empty for a run that reached its verdict.
eco_bench_run = begin=$$(date +%s%N); \
  timeout $(ECO_BENCH_TIMEOUT) $(1) $(2) +period_ns=$(3) > $(4) 2>&1; code=$$?; \
  millis=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -n 1); \
  cycles=$$(sed -n 's/^FIGURE cycles \([0-9][0-9]*\)$$/\1/p' $(4) | tail -n 1); \
  counts=$$(sed -n 's/^completion: \([0-9][0-9]*\) reset access misses, \([0-9][0-9]*\) waiting slot misses$$/\1 \2/p' $(4) | tail -n 1); \
  broke=""; \
  if [ $$code -eq 124 ]; then broke="timed out after $(ECO_BENCH_TIMEOUT) s"; \
  elif [ $$code -ne 0 ]; then broke="ended with status $$code"; \
  elif [ -z "$$verdict" ]; then broke="printed no verdict"; \
  elif grep -qE 'watchdog|stopped after' $(4); then broke="was stopped: $$verdict"; \
  elif [ -z "$$cycles" ]; then broke="printed no cycle count"; fi

# The new run on the patched testbench and RTL must pass at both periods
eco-bench: $(ECO_BENCH_PATCHED)/obj/$(ECO_BENCH_TOP) $(ECO_BENCH_OWN_RTL)
	@$(eco_bench_same_rtl)
	@status=0; \
	for period in $(ECO_BENCH_PERIODS); do \
	  log=$(ECO_BENCH_PATCHED)/completion_$$period.log; \
	  $(call eco_bench_run,$<,$(ECO_BENCH_RUN),$$period,$$log); \
	  if [ -z "$$broke" ] && [ -z "$$counts" ]; then broke="printed no miss counts"; fi; \
	  if [ -n "$$broke" ]; then \
	    echo "eco-bench: $(ECO_BENCH_RUN) at $$period ns $$broke, see $$log"; status=1; \
	  elif [ "$$verdict" != "BENCH PASS" ]; then \
	    grep -E '^(MISS|ERROR)' $$log | head -n 20; \
	    echo "eco-bench: $(ECO_BENCH_RUN) at $$period ns: $$verdict, misses $$counts, see $$log"; status=1; \
	  else \
	    set -- $$counts; \
	    echo "eco-bench: $(ECO_BENCH_RUN) at $$period ns: $$verdict, $$1 reset access misses, $$2 waiting slot misses, FIGURE cycles $$cycles, $$millis ms"; \
	  fi; \
	done; \
	exit $$status

# Release 1.4 must fail the new run on the bench's own verdict, with misses of
# both kinds and no other error
eco_bench_expected = while STATUS bit 0 is set|: completion: [0-9]+ (accesses in a core reset|episodes with a waiting slot)

eco-bench-release: $(ECO_BENCH_RELEASE)/obj/$(ECO_BENCH_TOP)
	@status=0; \
	for period in $(ECO_BENCH_PERIODS); do \
	  log=$(ECO_BENCH_RELEASE)/completion_$$period.log; \
	  $(call eco_bench_run,$<,$(ECO_BENCH_RUN),$$period,$$log); \
	  if [ -z "$$broke" ] && [ -z "$$counts" ]; then broke="printed no miss counts"; fi; \
	  if [ -n "$$broke" ]; then \
	    echo "eco-bench-release: $(ECO_BENCH_RUN) at $$period ns $$broke, see $$log"; status=1; continue; \
	  fi; \
	  set -- $$counts; \
	  others=$$(grep '^ERROR' $$log | grep -cvE '$(eco_bench_expected)'); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "eco-bench-release: release 1.4 passed $(ECO_BENCH_RUN) at $$period ns"; status=1; \
	  elif [ $$1 -eq 0 ] || [ $$2 -eq 0 ] || [ $$others -ne 0 ]; then \
	    grep '^ERROR' $$log | grep -vE '$(eco_bench_expected)' | head -n 10; \
	    echo "eco-bench-release: at $$period ns $$1 reset access misses, $$2 waiting slot misses and $$others other errors, see $$log"; \
	    status=1; \
	  else \
	    echo "eco-bench-release: release 1.4 at $$period ns: $$verdict, $$1 reset access misses (m1_completion_read.patch), $$2 waiting slot misses (m2_slot_active_at_accept.patch), $$millis ms"; \
	  fi; \
	done; \
	exit $$status

# Every run of the design description on tb/ with rtl/ and on the patched
# testbench with the patched RTL, at both periods, with equal cycle counts
eco-bench-cycles: $(ECO_BENCH_BASE)/obj/$(ECO_BENCH_TOP) $(ECO_BENCH_PATCHED)/obj/$(ECO_BENCH_TOP) $(ECO_BENCH_OWN_RTL)
	@$(eco_bench_same_rtl)
	@rm -rf $(ECO_BENCH_CYCLES) && mkdir -p $(ECO_BENCH_CYCLES)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' \
	  > $(ECO_BENCH_CYCLES)/runs.txt && test -s $(ECO_BENCH_CYCLES)/runs.txt \
	  || { echo "eco-bench-cycles: no bench runs in $(DESIGN_FILE)"; exit 1; }
	@printf "%-76s %7s %10s %10s %8s %8s  %s\n" "run" "period" "cycles" "cycles" "ms" "ms" "verdicts"
	@printf "%-76s %7s %10s %10s %8s %8s  %s\n" "" "ns" "tb/ rtl/" "patched" "tb/ rtl/" "patched" "tb/ rtl/ and patched"
	@status=0; number=0; failed=""; \
	while IFS= read -r args; do \
	  number=$$((number + 1)); \
	  for period in $(ECO_BENCH_PERIODS); do \
	    log=$(ECO_BENCH_CYCLES)/base_$${number}_$$period.log; \
	    $(call eco_bench_run,$(ECO_BENCH_BASE)/obj/$(ECO_BENCH_TOP),$$args,$$period,$$log); \
	    base_cycles=$${cycles:--}; base_millis=$$millis; base_verdict=$${verdict:-none}; base_broke=$$broke; \
	    log=$(ECO_BENCH_CYCLES)/patched_$${number}_$$period.log; \
	    $(call eco_bench_run,$(ECO_BENCH_PATCHED)/obj/$(ECO_BENCH_TOP),$$args,$$period,$$log); \
	    note="$$base_verdict / $${verdict:-none}"; \
	    if [ -n "$$base_broke" ]; then note="$$note, tb/ with rtl/ $$base_broke"; fi; \
	    if [ -n "$$broke" ]; then note="$$note, patched $$broke"; fi; \
	    if [ "$$base_cycles" != "$${cycles:--}" ]; then note="$$note, CYCLES DIFFER"; fi; \
	    if [ "$$note" != "BENCH PASS / BENCH PASS" ]; then failed="$${failed:+$$failed, }$$args at $$period ns"; status=1; fi; \
	    printf "%-76s %7s %10s %10s %8s %8s  %s\n" "$$args" "$$period" "$$base_cycles" "$${cycles:--}" \
	      "$$base_millis" "$$millis" "$$note"; \
	  done; \
	done < $(ECO_BENCH_CYCLES)/runs.txt; \
	if [ $$status -ne 0 ]; then \
	  echo "eco-bench-cycles: runs that broke, failed or changed their cycle count: $$failed"; \
	  echo "eco-bench-cycles: logs in $(ECO_BENCH_CYCLES)"; \
	fi; \
	exit $$status
