# -----------------------------------------------------------------------------
# completion_bench.mk : completion cases against earlier releases
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# Release 1.4's RTL and release 1.6's sources come from their commits
RELEASE_1_4_COMMIT  = 1dd4232
RELEASE_1_6_COMMIT  = ae98f1a

COMPLETION_ROOT     = $(BUILD_PATH)/completion_bench
COMPLETION_TOP     := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["bench"]["top"])')
COMPLETION_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
COMPLETION_RUN      = +test=completion
COMPLETION_PERIODS  = 1.0 0.909
COMPLETION_THREADS  = 4
COMPLETION_TIMEOUT  = 300

COMPLETION_HEAD     = $(COMPLETION_ROOT)/head
COMPLETION_1_4      = $(COMPLETION_ROOT)/release_1_4
COMPLETION_1_6      = $(COMPLETION_ROOT)/release_1_6
COMPLETION_CYCLES   = $(COMPLETION_ROOT)/cycles

.PHONY: completion-bench-release bench-cycles

# =============================================================================
# Sources of the earlier releases
# =============================================================================

# A missing commit, as in a shallow clone, stops the target with its name
completion_commit = git cat-file -e $(1)^{commit} 2> /dev/null \
  || { echo "completion-bench: commit $(1) is not in this clone"; exit 1; }

$(COMPLETION_1_4)/src/stamp:
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call completion_commit,$(RELEASE_1_4_COMMIT))
	git archive $(RELEASE_1_4_COMMIT) rtl | tar -x -C $(@D)
	cp -r tb $(@D)/
	touch $@

$(COMPLETION_1_6)/src/stamp:
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call completion_commit,$(RELEASE_1_6_COMMIT))
	git archive $(RELEASE_1_6_COMMIT) rtl tb | tar -x -C $(@D)
	touch $@

$(COMPLETION_HEAD)/src/stamp: $(RTL_FILES) $(COMPLETION_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	touch $@

# =============================================================================
# Builds
# =============================================================================

# One bench build from a source folder (build folder)
define completion_build
$(1)/obj/$(COMPLETION_TOP): $(1)/src/stamp
	@test -n "$(COMPLETION_TOP)" -a -n "$(COMPLETION_FILES)" || { echo "completion-bench: no bench in $(DESIGN_FILE)"; exit 1; }
	rm -rf $(1)/obj
	$$(run_verilate) --binary --timing -Wno-fatal -j $(COMPLETION_THREADS) --top-module $(COMPLETION_TOP) \
	  --Mdir $(1)/obj -o $(COMPLETION_TOP) $(RTL_MODELS) $(addprefix $(1)/src/,$(RTL_FILES) $(COMPLETION_FILES)) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "completion-bench: the build in $(1) failed"; exit 1; }
endef

$(eval $(call completion_build,$(COMPLETION_HEAD)))
$(eval $(call completion_build,$(COMPLETION_1_4)))
$(eval $(call completion_build,$(COMPLETION_1_6)))

# =============================================================================
# Runs
# =============================================================================

# One run (binary, plusargs, period, log). It sets code, millis, verdict,
# cycles, counts and broke, which is empty for a run that reached its verdict.
completion_run = begin=$$(date +%s%N); \
  timeout $(COMPLETION_TIMEOUT) $(1) $(2) +period_ns=$(3) > $(4) 2>&1; code=$$?; \
  millis=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -n 1); \
  cycles=$$(sed -n 's/^FIGURE cycles \([0-9][0-9]*\)$$/\1/p' $(4) | tail -n 1); \
  counts=$$(sed -n 's/^completion: \([0-9][0-9]*\) reset access misses, \([0-9][0-9]*\) waiting slot misses$$/\1 \2/p' $(4) | tail -n 1); \
  broke=""; \
  if [ $$code -eq 124 ]; then broke="timed out after $(COMPLETION_TIMEOUT) s"; \
  elif [ $$code -ne 0 ]; then broke="ended with status $$code"; \
  elif [ -z "$$verdict" ]; then broke="printed no verdict"; \
  elif grep -qE 'watchdog|stopped after' $(4); then broke="was stopped: $$verdict"; \
  elif [ -z "$$cycles" ]; then broke="printed no cycle count"; fi

# Release 1.4's RTL must fail the completion run on the bench's own verdict,
# with misses of both kinds and no other error
completion_expected = while STATUS bit 0 is set|: completion: [0-9]+ (accesses in a core reset|episodes with a waiting slot)

completion-bench-release: $(COMPLETION_1_4)/obj/$(COMPLETION_TOP)
	@status=0; \
	for period in $(COMPLETION_PERIODS); do \
	  log=$(COMPLETION_1_4)/completion_$$period.log; \
	  $(call completion_run,$<,$(COMPLETION_RUN),$$period,$$log); \
	  if [ -z "$$broke" ] && [ -z "$$counts" ]; then broke="printed no miss counts"; fi; \
	  if [ -n "$$broke" ]; then \
	    echo "completion-bench-release: $(COMPLETION_RUN) at $$period ns $$broke, see $$log"; status=1; continue; \
	  fi; \
	  set -- $$counts; \
	  others=$$(grep '^ERROR' $$log | grep -cvE '$(completion_expected)'); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "completion-bench-release: release 1.4 passed $(COMPLETION_RUN) at $$period ns"; status=1; \
	  elif [ $$1 -eq 0 ] || [ $$2 -eq 0 ] || [ $$others -ne 0 ]; then \
	    grep '^ERROR' $$log | grep -vE '$(completion_expected)' | head -n 10; \
	    echo "completion-bench-release: at $$period ns $$1 reset access misses, $$2 waiting slot misses and $$others other errors, see $$log"; \
	    status=1; \
	  else \
	    echo "completion-bench-release: release 1.4 at $$period ns: $$verdict, $$1 reset access misses, $$2 waiting slot misses, $$millis ms"; \
	  fi; \
	done; \
	exit $$status

# Every bench run of the design description and the completion run on tb/
# with rtl/ and on release 1.6, at both periods. Each must pass on both, and
# the cycle counts that differ are listed. A different count of a whole run
# is a different schedule of the transport model's random draws, so the
# rates are judged by sign-off's goals and by make rate-spread.
bench-cycles: $(COMPLETION_1_6)/obj/$(COMPLETION_TOP) $(COMPLETION_HEAD)/obj/$(COMPLETION_TOP)
	@rm -rf $(COMPLETION_CYCLES) && mkdir -p $(COMPLETION_CYCLES)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' \
	  > $(COMPLETION_CYCLES)/runs.txt && test -s $(COMPLETION_CYCLES)/runs.txt \
	  || { echo "bench-cycles: no bench runs in $(DESIGN_FILE)"; exit 1; }
	@echo "$(COMPLETION_RUN)" >> $(COMPLETION_CYCLES)/runs.txt
	@printf "%-76s %7s %10s %10s %8s %8s  %s\n" "run" "period" "cycles" "cycles" "ms" "ms" "verdicts"
	@printf "%-76s %7s %10s %10s %8s %8s  %s\n" "" "ns" "1.6" "tb/ rtl/" "1.6" "tb/ rtl/" "1.6 and tb/ rtl/"
	@status=0; number=0; failed=""; changed=0; \
	while IFS= read -r args; do \
	  number=$$((number + 1)); \
	  for period in $(COMPLETION_PERIODS); do \
	    log=$(COMPLETION_CYCLES)/release_1_6_$${number}_$$period.log; \
	    $(call completion_run,$(COMPLETION_1_6)/obj/$(COMPLETION_TOP),$$args,$$period,$$log); \
	    base_cycles=$${cycles:--}; base_millis=$$millis; base_verdict=$${verdict:-none}; base_broke=$$broke; \
	    log=$(COMPLETION_CYCLES)/head_$${number}_$$period.log; \
	    $(call completion_run,$(COMPLETION_HEAD)/obj/$(COMPLETION_TOP),$$args,$$period,$$log); \
	    note="$$base_verdict / $${verdict:-none}"; \
	    bad=0; \
	    if [ -n "$$base_broke" ]; then note="$$note, release 1.6 $$base_broke"; bad=1; fi; \
	    if [ -n "$$broke" ]; then note="$$note, tb/ with rtl/ $$broke"; bad=1; fi; \
	    if [ "$$base_verdict" != "BENCH PASS" ] || [ "$${verdict:-none}" != "BENCH PASS" ]; then bad=1; fi; \
	    if [ $$bad -eq 0 ] && [ $$cycles -ne $$base_cycles ]; then \
	      note="$$note, $$((cycles - base_cycles)) cycles"; changed=$$((changed + 1)); \
	    fi; \
	    if [ $$bad -ne 0 ]; then failed="$${failed:+$$failed, }$$args at $$period ns"; status=1; fi; \
	    printf "%-76s %7s %10s %10s %8s %8s  %s\n" "$$args" "$$period" "$$base_cycles" "$${cycles:--}" \
	      "$$base_millis" "$$millis" "$$note"; \
	  done; \
	done < $(COMPLETION_CYCLES)/runs.txt; \
	echo "bench-cycles: $$changed runs took another number of cycles with rtl/ than on release 1.6"; \
	if [ $$status -ne 0 ]; then \
	  echo "bench-cycles: runs that broke or failed: $$failed"; \
	  echo "bench-cycles: logs in $(COMPLETION_CYCLES)"; \
	fi; \
	exit $$status
