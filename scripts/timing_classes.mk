# -----------------------------------------------------------------------------
# timing_classes.mk : endpoint slack by class and unit
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# The final layout of this build unless a database is named. The period is
# the speed grade's, or CORE_PERIOD_PS given on the command line, which times
# a layout at another grade.
TIMING_CLASSES_DATABASE ?= $(FINAL)
TIMING_CLASSES_SPEF     ?= $(TIMING_CLASSES_DATABASE:.odb=.spef)
TIMING_CLASSES_NAME     ?=
TIMING_CLASSES_ROOT     ?= $(CURDIR)
TIMING_CLASSES_DIR      ?= $(BUILD_PATH)/timing_classes_$(CORE_PERIOD_PS)
TIMING_CLASSES_REPORT   ?= $(TIMING_CLASSES_DIR)/timing_classes.rpt
TIMING_CLASSES_MODES     = func shift
TIMING_CLASSES_CORNERS   = slow typical fast
TIMING_CLASSES_TIMEOUT   = 1800

# Cell libraries of each corner. The SRAM macros have one view, which every
# corner reads.
TIMING_CLASSES_LIBS_slow    = $(SLOW_LIBS)
TIMING_CLASSES_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_LIBS))
TIMING_CLASSES_LIBS_fast    = $(FAST_LIBS)

TIMING_CLASSES_PATH   = $(abspath $(TIMING_CLASSES_DIR))
TIMING_CLASSES_VIEWS  = $(foreach mode,$(TIMING_CLASSES_MODES),$(addprefix $(mode)_,$(TIMING_CLASSES_CORNERS)))
TIMING_CLASSES_DUMPS  = $(foreach view,$(TIMING_CLASSES_VIEWS),$(TIMING_CLASSES_PATH)/$(view).tsv)
timing_classes_mode   = $(word 1,$(subst _, ,$(1)))
timing_classes_corner = $(word 2,$(subst _, ,$(1)))

# =============================================================================
# Sessions
# =============================================================================

# One session a mode and corner, redone on every call, since the period
# comes from the environment. make -j2 runs two at once.
$(TIMING_CLASSES_PATH)/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@ $@.next
	@test -f $(TIMING_CLASSES_DATABASE) || { echo "timing-classes: no layout $(TIMING_CLASSES_DATABASE)"; exit 1; }
	@test -f $(TIMING_CLASSES_SPEF) || { echo "timing-classes: no parasitics $(TIMING_CLASSES_SPEF)"; exit 1; }
	@echo "timing-classes: $* at $(CORE_PERIOD_PS) ps"
	@cd $(@D) && MODE=$(call timing_classes_mode,$*) CORNER=$(call timing_classes_corner,$*) \
	  MODE_SDC=$(CURDIR)/constraints/$(call timing_classes_mode,$*).sdc \
	  CORNER_LIBS="$(TIMING_CLASSES_LIBS_$(call timing_classes_corner,$*))" \
	  STAGE_IN=$(abspath $(TIMING_CLASSES_DATABASE)) SPEF_FILE=$(abspath $(TIMING_CLASSES_SPEF)) DUMP_FILE=$@.next \
	  timeout $(TIMING_CLASSES_TIMEOUT) $(call run_layout,$(CURDIR)/scripts/timing_classes.tcl,$(@D)/$*.log) \
	  > /dev/null || { tail -30 $(@D)/$*.log; exit 1; }
	@mv $@.next $@

# =============================================================================
# Summary
# =============================================================================

.PHONY: timing-classes timing-classes-bad

timing-classes: $(TIMING_CLASSES_DUMPS)
	@mkdir -p $(dir $(TIMING_CLASSES_REPORT))
	python3 scripts/timing_classes.py --rtl rtl/$(DESIGN_TOP).sv --period-ps $(CORE_PERIOD_PS) \
	  --modes $(TIMING_CLASSES_MODES) --corners $(TIMING_CLASSES_CORNERS) \
	  $(if $(TIMING_CLASSES_NAME),--name "$(TIMING_CLASSES_NAME)") --root $(TIMING_CLASSES_ROOT) \
	  $(foreach dump,$(TIMING_CLASSES_DUMPS),--dump $(dump)) --report $(TIMING_CLASSES_REPORT)

# Faulty dumps made from the last run's: one cut off, one with a line that
# is no path, one with an endpoint in no unit and one with a session missing.
# The summary must refuse each for its own reason and write no report.
TIMING_CLASSES_BAD_DIR   = $(TIMING_CLASSES_PATH)/bad
TIMING_CLASSES_BAD_CASES = cut_off unparsed no_unit missing_session
TIMING_CLASSES_REASON_cut_off         = cut off before its end line
TIMING_CLASSES_REASON_unparsed        = unparsed line
TIMING_CLASSES_REASON_no_unit         = no unit of the top holds u_message_controller
TIMING_CLASSES_REASON_missing_session = sessions missing

timing-classes-bad:
	@for dump in $(TIMING_CLASSES_DUMPS); do \
	  test -s $$dump || { echo "timing-classes-bad: no dump $$dump, run timing-classes first"; exit 1; }; \
	done
	@rm -rf $(TIMING_CLASSES_BAD_DIR)
	@$(foreach case,$(TIMING_CLASSES_BAD_CASES),mkdir -p $(TIMING_CLASSES_BAD_DIR)/$(case) && \
	  cp $(TIMING_CLASSES_DUMPS) $(TIMING_CLASSES_BAD_DIR)/$(case)/ &&) true
	@head -n 20000 $(TIMING_CLASSES_PATH)/func_slow.tsv > $(TIMING_CLASSES_BAD_DIR)/cut_off/func_slow.tsv
	@sed -i '30000s/^path\t/pat\t/' $(TIMING_CLASSES_BAD_DIR)/unparsed/func_fast.tsv
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "path" && $$3 == "min" && sub(/^u_message_control\./, "u_message_controller.", $$7) \
	  { done = 1 } 1' $(TIMING_CLASSES_PATH)/shift_typical.tsv > $(TIMING_CLASSES_BAD_DIR)/no_unit/shift_typical.tsv
	@rm $(TIMING_CLASSES_BAD_DIR)/missing_session/shift_fast.tsv
	@wrong=""; \
	$(foreach case,$(TIMING_CLASSES_BAD_CASES),\
	  dir=$(TIMING_CLASSES_BAD_DIR)/$(case); \
	  if python3 scripts/timing_classes.py --rtl rtl/$(DESIGN_TOP).sv --period-ps $(CORE_PERIOD_PS) \
	       --modes $(TIMING_CLASSES_MODES) --corners $(TIMING_CLASSES_CORNERS) \
	       $$(ls $$dir/*.tsv | sed 's/^/--dump /') --report $$dir/report.rpt > $$dir/run.log 2>&1; then \
	    wrong="$$wrong $(case)(passed)"; \
	  fi; \
	  echo "$(case): $$(tail -1 $$dir/run.log)"; \
	  grep -q "^timing_classes: error: .*$(TIMING_CLASSES_REASON_$(case))" $$dir/run.log \
	    || wrong="$$wrong $(case)(other reason)"; \
	  test ! -e $$dir/report.rpt || wrong="$$wrong $(case)(wrote a report)";) \
	if [ -n "$$wrong" ]; then echo "timing-classes-bad: wrong on faulty dumps:$$wrong"; exit 1; fi; \
	echo "timing-classes-bad: each faulty dump was refused for its own reason"
