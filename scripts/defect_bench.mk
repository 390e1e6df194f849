# -----------------------------------------------------------------------------
# defect_bench.mk : defect cases of release 1.6 against rtl/
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# Release 1.6's RTL comes from its commit and runs under the testbench of tb/.
# The testbench with rtl/ is the build of the completion cases.
DEFECT_1_6_COMMIT = ae98f1a

DEFECT_ROOT       = $(BUILD_PATH)/defect_bench
DEFECT_1_6        = $(DEFECT_ROOT)/release_1_6
DEFECT_HEAD       = $(DEFECT_ROOT)/head
DEFECT_1_6_BENCH  = $(DEFECT_1_6)/obj/$(COMPLETION_TOP)
DEFECT_HEAD_BENCH = $(COMPLETION_HEAD)/obj/$(COMPLETION_TOP)
DEFECT_CASES      = packed_width window_limit last_beats
DEFECT_PERIODS    = 1.0 0.909
DEFECT_THREADS    = 4
DEFECT_TIMEOUT    = 300

.PHONY: defect-bench defect-bench-release

# =============================================================================
# Errors of release 1.6
# =============================================================================

# Each case must fail on release 1.6 with every error listed for it, quoted
# one to a pattern. An error of the case may also match an allowed pattern,
# and any other error fails the target. Where the wrapped window ends one
# byte short of a block, a read is cut to 4,095 bytes, which the bench's
# read check also reports against the window of 0xFFFFFFFF.
DEFECT_ERRORS_packed_width  = 'packed_width: with every reply held the reads start at packed offsets 0x0 \([0-9]+ reads\) and 0xfd00400000 \([0-9]+ reads\), the sections at 0x0 and 0x7fd00400000$$'
DEFECT_ALLOWED_packed_width =

DEFECT_ERRORS_window_limit  = 'window_limit: after WINDOW 0xffff0000 and the release of 192 reads, a message of 262144 bytes with its replies held sent 0 bytes,' \
                              'window_limit: after WINDOW 0xffffffff and the release of 192 reads, a message of 262144 bytes with its replies held sent 65535 bytes,' \
                              'window_limit: after WINDOW 0xffffffff and the release of [0-9]+ reads, a message of 2097152 bytes with its replies held sent 2097151 bytes,'
DEFECT_ALLOWED_window_limit = 'read of 4095 bytes at packed offset [0-9]+ where the run and an open window give 4096 '

DEFECT_ERRORS_last_beats    = 'last_beats: 400 beats took [0-9]+ cycles from the first to the last, reply_ready low in [1-9][0-9]* of them with a beat offered,'
DEFECT_ALLOWED_last_beats   =

# =============================================================================
# Sources and build of release 1.6
# =============================================================================

$(DEFECT_1_6)/src/stamp: $(COMPLETION_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	@git cat-file -e $(DEFECT_1_6_COMMIT)^{commit} 2> /dev/null \
	  || { echo "defect-bench: commit $(DEFECT_1_6_COMMIT) is not in this clone"; exit 1; }
	git archive $(DEFECT_1_6_COMMIT) rtl | tar -x -C $(@D)
	cp -r tb $(@D)/
	touch $@

$(DEFECT_1_6_BENCH): $(DEFECT_1_6)/src/stamp
	@test -n "$(COMPLETION_TOP)" -a -n "$(COMPLETION_FILES)" || { echo "defect-bench: no bench in $(DESIGN_FILE)"; exit 1; }
	rm -rf $(DEFECT_1_6)/obj
	$(run_verilate) --binary --timing -Wno-fatal -j $(DEFECT_THREADS) --top-module $(COMPLETION_TOP) \
	  --Mdir $(DEFECT_1_6)/obj -o $(COMPLETION_TOP) $(RTL_MODELS) $(addprefix $(DEFECT_1_6)/src/,$(RTL_FILES) $(COMPLETION_FILES)) \
	  > $(DEFECT_1_6)/build.log 2>&1 || { tail -20 $(DEFECT_1_6)/build.log; echo "defect-bench: the build of release 1.6 failed"; exit 1; }

# =============================================================================
# Runs
# =============================================================================

# One run (binary, case, period, log). It sets millis, verdict, summary and
# broke, which is empty for a run that reached its verdict, its cycle count
# and its case's summary line.
defect_run = begin=$$(date +%s%N); \
  timeout $(DEFECT_TIMEOUT) $(1) +test=$(2) +period_ns=$(3) > $(4) 2>&1; code=$$?; \
  millis=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -n 1); \
  cycles=$$(sed -n 's/^FIGURE cycles \([0-9][0-9]*\)$$/\1/p' $(4) | tail -n 1); \
  summary=$$(grep -E '^$(2): ' $(4) | tail -n 1); \
  broke=""; \
  if [ $$code -eq 124 ]; then broke="timed out after $(DEFECT_TIMEOUT) s"; \
  elif [ $$code -ne 0 ]; then broke="ended with status $$code"; \
  elif [ -z "$$verdict" ]; then broke="printed no verdict"; \
  elif grep -qE 'watchdog|stopped after' $(4); then broke="was stopped: $$verdict"; \
  elif [ -z "$$cycles" ]; then broke="printed no cycle count"; \
  elif [ -z "$$summary" ]; then broke="printed no summary line"; fi

# Release 1.6 on one case at every period (case)
define defect_release_case
for period in $(DEFECT_PERIODS); do \
  log=$(DEFECT_1_6)/$(1)_$$period.log; \
  $(call defect_run,$(DEFECT_1_6_BENCH),$(1),$$period,$$log); \
  if [ -n "$$broke" ]; then \
    echo "defect-bench-release: $(1) at $$period ns $$broke, see $$log"; status=1; continue; \
  fi; \
  if [ "$$verdict" = "BENCH PASS" ]; then \
    echo "defect-bench-release: release 1.6 passed $(1) at $$period ns: $$summary"; status=1; continue; \
  fi; \
  grep '^ERROR' $$log > $$log.errors; \
  printf '%s\n' $(DEFECT_ERRORS_$(1)) > $$log.required; \
  printf '%s\n' $(DEFECT_ERRORS_$(1)) $(DEFECT_ALLOWED_$(1)) > $$log.allowed; \
  missing=0; \
  while IFS= read -r pattern; do \
    grep -qE -- "$$pattern" $$log.errors || { echo "defect-bench-release: $(1) at $$period ns gave no error like: $$pattern"; missing=$$((missing + 1)); }; \
  done < $$log.required; \
  others=$$(grep -cvEf $$log.allowed $$log.errors); \
  if [ $$missing -ne 0 ] || [ $$others -ne 0 ]; then \
    grep -vEf $$log.allowed $$log.errors | head -n 10; \
    echo "defect-bench-release: $(1) at $$period ns missed $$missing expected errors and gave $$others others, see $$log"; \
    status=1; \
  else \
    echo "defect-bench-release: release 1.6 at $$period ns: $$verdict, each expected, $$cycles cycles, $$millis ms, $$summary"; \
  fi; \
done
endef

# rtl/ on one case at every period (case)
define defect_head_case
for period in $(DEFECT_PERIODS); do \
  log=$(DEFECT_HEAD)/$(1)_$$period.log; \
  $(call defect_run,$(DEFECT_HEAD_BENCH),$(1),$$period,$$log); \
  if [ -n "$$broke" ]; then \
    echo "defect-bench: $(1) at $$period ns $$broke, see $$log"; status=1; \
  elif [ "$$verdict" != "BENCH PASS" ]; then \
    grep '^ERROR' $$log | head -n 10; \
    echo "defect-bench: $(1) at $$period ns: $$verdict, see $$log"; status=1; \
  else \
    echo "defect-bench: rtl/ at $$period ns: $$verdict, $$cycles cycles, $$millis ms, $$summary"; \
  fi; \
done
endef

# Each case must fail on release 1.6 with its own errors and no other
defect-bench-release: $(DEFECT_1_6_BENCH)
	@status=0; \
	$(foreach case,$(DEFECT_CASES),$(call defect_release_case,$(case)); ) \
	exit $$status

# Each case must pass on rtl/
defect-bench: $(DEFECT_HEAD_BENCH)
	@rm -rf $(DEFECT_HEAD) && mkdir -p $(DEFECT_HEAD)
	@status=0; \
	$(foreach case,$(DEFECT_CASES),$(call defect_head_case,$(case)); ) \
	exit $$status
