# -----------------------------------------------------------------------------
# checks.mk : the project's own checks on the final layout
# -----------------------------------------------------------------------------

# Including this file leaves the default goal as it was
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# =============================================================================
# Inputs
# =============================================================================

# The latest layout stage is checked unless a database is named. Its netlist
# and DEF lie beside it, and the synthesized netlist gives starting figures.
CHECK_DATABASE      ?= $(or $(lastword $(sort $(wildcard $(STAGE_DIR)/[4-9]_*.odb))),$(PLACE_DIR)/$(DESIGN_TOP).odb)
CHECK_DEF           ?= $(CHECK_DATABASE:.odb=.def)
CHECK_NETLIST       ?= $(or $(wildcard $(CHECK_DATABASE:.odb=.v)),$(STAGE_DIR)/4_global_place.v)
CHECK_SYNTH_NETLIST ?= $(NETLIST)
CHECK_SCAN_REPORT   ?= $(STAGE_DIR)/scan_chains.rpt
CHECK_SPEF          ?=
FUNC_SDC            ?= constraints/func.sdc
SHIFT_SDC           ?= constraints/shift.sdc
RESET_RTL_FILES     ?= $(RTL_FILES)

CHECKS_DIR          ?= $(BUILD_PATH)/checks
CHECKS_PATH          = $(abspath $(CHECKS_DIR))
CHECKS_WORK          = $(CHECKS_PATH)/work
CHECK_LIBS_slow      = $(SLOW_LIBS) $(MACRO_LIBS)
CHECK_LIBS_fast      = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIBS)
CHECK_LIBS_typical   = $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)
CELL_MODELS         ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS         = $(foreach macro,$(MACROS),$(CURDIR)/sim/$(macro).v)
RTL_MODELS           = $(filter-out $(MACRO_MODELS),$(wildcard $(CURDIR)/sim/*.v $(CURDIR)/sim/*.sv)) $(MACRO_MODELS)
CELL_MIX_LEFS        = $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
CHECK_TIMEOUT        = 1800

# =============================================================================
# Limits
# =============================================================================

# Targets that sign-off does not measure
INSERTION_LIMIT_PS   = 350
SKEW_LIMIT_PS        = 80
GATED_SHARE_LIMIT    = 85
RESET_PORT_LIMIT_PS  = 500
SLVT_LIMIT_PCT       = 28

# Spares: a bank within SPARE_REACH of each control flop, and every cell of
# a bank within 6 um of its site once legalized
SPARE_KIND_REACH_UM  = $(shell echo $$(($(SPARE_REACH) + 6)))

# =============================================================================
# Verdicts
# =============================================================================

# A check passes only on its own PASS line. A run that exits with an error,
# times out or prints no verdict fails, and the reason is added to its result.
# Arguments: check name, result, verdict file, log
define check_verdict
status=$$?; \
grep -hE '^(PASS|FAIL) $(1)' $(2) > $(3) 2> /dev/null; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3); then \
  echo "FAIL $(1): run ended with status $$status, see $(4)" | tee -a $(2) >> $(3); \
elif [ ! -s $(3) ]; then \
  echo "FAIL $(1): no verdict, see $(4)" | tee -a $(2) >> $(3); \
fi; \
cat $(3); \
[ $$status -eq 0 ] && ! grep -q '^FAIL' $(3)
endef

# Environment of a layout script for one corner
check_layout_env = NUM_CORES=$(NUM_CORES) CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_CORNER=$(1) \
  CHECK_DESIGN=$(abspath $(CHECK_DATABASE)) CHECK_SPEF=$(CHECK_SPEF) DESIGN_TOP=$(DESIGN_TOP) \
  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
  GATED_SHARE_LIMIT=$(GATED_SHARE_LIMIT)

OWN_CHECKS = scan-shift reset-outputs reset-ports clock-tree clock-gating clock-slew cell-mix abstract \
             timing-model spare-reach

.PHONY: own-checks own-checks-bad $(addprefix own-check-,$(OWN_CHECKS))

own-checks:
	@mkdir -p $(CHECKS_PATH)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# =============================================================================
# 1. Scan shift through every chain
# =============================================================================

SCAN_DIR = $(CHECKS_WORK)/scan_shift

own-check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@{ python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --report $(CHECK_SCAN_REPORT) \
	     --chains $(SCAN_CHAINS) --plusargs $(SCAN_DIR)/chains.args && \
	   python3 scripts/kit_cells.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) \
	     --macros $(MACROS) --output $(SCAN_DIR)/cells.v && \
	   cd $(SCAN_DIR) && timeout $(CHECK_TIMEOUT) $(call run_gate_simulation,scan_shift_tb,\
	     -f chains.args cells.v $(MACRO_MODELS) $(abspath $(CHECK_NETLIST)) $(CURDIR)/scripts/scan_shift_tb.sv); \
	 } > $(SCAN_DIR)/run.log 2>&1; \
	 $(call check_verdict,scan_shift,$(SCAN_DIR)/run.log,$(SCAN_DIR)/verdict,$(SCAN_DIR)/run.log); \
	 status=$$?; grep -E '^(chain|error|scan_chains|kit_cells|PASS|FAIL)' $(SCAN_DIR)/run.log > $(CHECKS_PATH)/scan_shift.txt; \
	 exit $$status

# =============================================================================
# 2. Outputs known after the shortest reset
# =============================================================================

RESET_DIR = $(CHECKS_WORK)/reset_outputs

own-check-reset-outputs:
	@mkdir -p $(RESET_DIR)
	@cd $(RESET_DIR) && timeout $(CHECK_TIMEOUT) $(call run_simulation,reset_outputs_tb,\
	   $(RTL_MODELS) $(abspath $(RESET_RTL_FILES)) $(CURDIR)/scripts/reset_outputs_tb.sv) > run.log 2>&1; \
	 $(call check_verdict,reset_outputs,$(RESET_DIR)/run.log,$(RESET_DIR)/verdict,$(RESET_DIR)/run.log); \
	 status=$$?; grep -vi "warning" $(RESET_DIR)/run.log > $(CHECKS_PATH)/reset_outputs.txt; \
	 exit $$status

# =============================================================================
# 3 and 4. Clock tree and gating at both corners
# =============================================================================

# Arguments: script, check name, mode, corner, and optionally the design and
# parasitics in place of the checked database's
define layout_check
rm -f $(CHECKS_WORK)/$(2)_$(3)_$(4).txt; \
$(call check_layout_env,$(4)) CHECK_MODE=$(3) \
  $(if $(5),CHECK_DESIGN=$(abspath $(5)) CHECK_SPEF=$(6)) \
  CHECK_SDC=$(if $(filter shift,$(3)),$(SHIFT_SDC),$(FUNC_SDC)) \
  CHECK_RESULT=$(CHECKS_WORK)/$(2)_$(3)_$(4).txt \
  timeout $(CHECK_TIMEOUT) $(call run_layout,$(CURDIR)/scripts/$(1).tcl,$(CHECKS_WORK)/$(2)_$(3)_$(4).log) \
  > /dev/null 2>&1; \
$(call check_verdict,$(2),$(CHECKS_WORK)/$(2)_$(3)_$(4).txt,$(CHECKS_WORK)/$(2)_$(3)_$(4).verdict,$(CHECKS_WORK)/$(2)_$(3)_$(4).log)
endef

own-check-clock-tree:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	 $(call layout_check,clock_tree,clock_tree,func,slow) || failed=1; \
	 $(call layout_check,clock_tree,clock_tree,func,fast) || failed=1; \
	 $(call layout_check,clock_tree,clock_tree,shift,slow) || failed=1; \
	 $(call layout_check,clock_tree,clock_tree,shift,fast) || failed=1; \
	 cat $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_WORK)/clock_tree_$(mode)_$(corner).txt)) > $(CHECKS_PATH)/clock_tree.txt 2> /dev/null; exit $$failed

own-check-reset-ports:
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CHECKS_WORK)/reset_ports_func_slow.txt; \
	 $(call check_layout_env,slow) CHECK_RESULT=$(CHECKS_WORK)/reset_ports_func_slow.txt \
	   RESET_PORT_LIMIT_PS=$(RESET_PORT_LIMIT_PS) timeout $(CHECK_TIMEOUT) \
	   $(call run_layout,$(CURDIR)/scripts/reset_ports.tcl,$(CHECKS_WORK)/reset_ports_func_slow.log) > /dev/null 2>&1; \
	 $(call check_verdict,reset_ports,$(CHECKS_WORK)/reset_ports_func_slow.txt,$(CHECKS_WORK)/reset_ports.verdict,$(CHECKS_WORK)/reset_ports_func_slow.log); \
	 status=$$?; cp $(CHECKS_WORK)/reset_ports_func_slow.txt $(CHECKS_PATH)/reset_ports.txt 2> /dev/null; exit $$status

own-check-clock-gating:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	 $(call layout_check,clock_gating,clock_gating,func,slow) || failed=1; \
	 $(call layout_check,clock_gating,clock_gating,func,fast) || failed=1; \
	 cat $(CHECKS_WORK)/clock_gating_func_slow.txt $(CHECKS_WORK)/clock_gating_func_fast.txt > $(CHECKS_PATH)/clock_gating.txt 2> /dev/null; exit $$failed

# =============================================================================
# 5. SLVT share and utilization
# =============================================================================

own-check-cell-mix:
	@mkdir -p $(CHECKS_WORK)
	@python3 scripts/cell_mix.py --netlist $(CHECK_SYNTH_NETLIST) --def $(CHECK_DEF) $(CELL_MIX_LEFS) \
	   --slvt-limit $(SLVT_LIMIT_PCT) --utilization $(CORE_UTILIZATION) > $(CHECKS_WORK)/cell_mix.log 2>&1; \
	 $(call check_verdict,cell_mix,$(CHECKS_WORK)/cell_mix.log,$(CHECKS_WORK)/cell_mix.verdict,$(CHECKS_WORK)/cell_mix.log); \
	 status=$$?; cat $(CHECKS_WORK)/cell_mix.log > $(CHECKS_PATH)/cell_mix.txt; exit $$status

# =============================================================================
# Spare cells near the control flops
# =============================================================================

own-check-spare-reach:
	@mkdir -p $(CHECKS_WORK)
	@python3 scripts/spare_reach.py --def $(CHECK_DEF) --control-bits $(SPARE_CONTROL_BITS) \
	   --limit $(SPARE_KIND_REACH_UM) --report $(CHECKS_WORK)/spare_reach.rpt > $(CHECKS_WORK)/spare_reach.log 2>&1; \
	 $(call check_verdict,spare_reach,$(CHECKS_WORK)/spare_reach.log,$(CHECKS_WORK)/spare_reach.verdict,$(CHECKS_WORK)/spare_reach.log); \
	 status=$$?; cat $(CHECKS_WORK)/spare_reach.log > $(CHECKS_PATH)/spare_reach.txt; exit $$status

# =============================================================================
# 6. Hand-off abstract against the final DEF
# =============================================================================

CHECK_LEF          ?= $(HANDOFF_DIR)/$(DESIGN_TOP).lef
ABSTRACT_ARGS       = --top $(DESIGN_TOP) --west-layers "$(WEST_PIN_LAYERS)" \
                      --east-layers "$(EAST_PIN_LAYERS)" --max-routing-layer $(MAX_ROUTING_LAYER) \
                      --supply-layer $(GRID_PIN_LAYER)

# The LEF is made first, since the hand-off views are not part of the route
own-check-abstract:
	@mkdir -p $(CHECKS_WORK)
	@{ $(MAKE) --no-print-directory $(CHECK_LEF) && \
	   python3 scripts/check_abstract.py --lef $(CHECK_LEF) --def $(CHECK_DEF) $(ABSTRACT_ARGS); \
	 } > $(CHECKS_WORK)/abstract.log 2>&1; \
	 $(call check_verdict,abstract,$(CHECKS_WORK)/abstract.log,$(CHECKS_WORK)/abstract.verdict,$(CHECKS_WORK)/abstract.log); \
	 status=$$?; cp $(CHECKS_WORK)/abstract.log $(CHECKS_PATH)/abstract.txt; exit $$status

# Each faulty abstract must fail on exactly the items of its seeded faults
BAD_ARGS_abstract   = CHECK_LEF=$(BAD_CASES)/abstract/rndv_engine.lef CHECK_DEF=$(BAD_CASES)/abstract/layout.def
ABSTRACT_BAD_CASES  = rndv_engine pin_views
ABSTRACT_BAD_ITEMS_rndv_engine = obstructions pin_counts pin_names pin_shapes pin_sides supply_pins west_order
ABSTRACT_BAD_ITEMS_pin_views   = directions east_edge macro pin_shapes signal_layers west_layers

.PHONY: own-check-abstract-bad
own-checks-bad: own-check-abstract-bad

own-check-abstract-bad:
	@wrong=""; \
	$(foreach case,$(ABSTRACT_BAD_CASES),\
	  mkdir -p $(BAD_DIR)/abstract_$(case); \
	  if $(MAKE) --no-print-directory own-check-abstract CHECKS_DIR=$(BAD_DIR)/abstract_$(case) \
	       CHECK_LEF=$(BAD_CASES)/abstract/$(case).lef CHECK_DEF=$(BAD_CASES)/abstract/layout.def \
	       > $(BAD_DIR)/abstract_$(case)/make.out 2>&1; then \
	    wrong="$$wrong $(case)(passed)"; \
	  fi; \
	  grep -E '^FAIL ' $(BAD_DIR)/abstract_$(case)/abstract.txt; \
	  failed="$$(grep -E '^FAIL [a-z_]+ ' $(BAD_DIR)/abstract_$(case)/abstract.txt | awk '{print $$2}' | sort | xargs)"; \
	  if grep -qE '^FAIL .*(run ended with status|no verdict)' $(BAD_DIR)/abstract_$(case)/make.out; then \
	    wrong="$$wrong $(case)(did not run)"; \
	  elif [ -z "$(ABSTRACT_BAD_ITEMS_$(case))" ] || [ "$$failed" != "$(ABSTRACT_BAD_ITEMS_$(case))" ]; then \
	    wrong="$$wrong $(case)(failed: $$failed)"; \
	  fi;) \
	if [ -n "$$wrong" ]; then echo "own-check-abstract-bad: wrong on faulty abstracts:$$wrong"; exit 1; fi; \
	echo "own-check-abstract-bad: each faulty abstract failed on exactly the items of its faults"

# =============================================================================
# 7. Timing models against the flat block
# =============================================================================

# Tolerances of the model and of the hand-off constraints' rounding
TIMING_TOLERANCE_PS     = 5
TIMING_SDC_TOLERANCE_PS = 0.01

# The views come from the final layout and are made first. The model of a
# corner can be swapped for another one's (TIMING_MODEL_CORNER_fast=slow),
# which the check must reject.
TIMING_DIR            = $(CHECKS_WORK)/timing_model
TIMING_VIEW_SOURCE   ?= $(HANDOFF_LAYOUT)
TIMING_VIEW_TARGET   ?= handoff-timing
TIMING_VIEW_DIR      ?= $(HANDOFF_DIR)
TIMING_SOURCE_DIR    ?= constraints
TIMING_SPEF          ?= $(or $(CHECK_SPEF),$(CHECK_DATABASE:.odb=.spef))
TIMING_MODEL_CORNER_slow ?= slow
TIMING_MODEL_CORNER_fast ?= fast

# Arguments: view, mode, corner, constraints, design, result
define timing_session
$(call check_layout_env,$(3)) CHECK_VIEW=$(1) CHECK_MODE=$(2) CHECK_SDC=$(abspath $(4)) \
  CHECK_DESIGN=$(abspath $(5)) CHECK_SPEF=$(abspath $(TIMING_SPEF)) CHECK_WORK=$(TIMING_DIR) \
  CHECK_RESULT=$(TIMING_DIR)/$(6).txt \
  timeout $(CHECK_TIMEOUT) $(call run_layout,$(CURDIR)/scripts/check_timing_model.tcl,$(TIMING_DIR)/$(6).log) \
  > /dev/null &&
endef

# Arguments: mode, corner
define timing_views
$(call timing_session,flat,$(1),$(2),$(TIMING_SOURCE_DIR)/$(1).sdc,$(CHECK_DATABASE),flat_source_$(1)_$(2)) \
$(call timing_session,flat,$(1),$(2),$(TIMING_VIEW_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc,$(CHECK_DATABASE),flat_handoff_$(1)_$(2)) \
$(call timing_session,model,$(1),$(2),$(TIMING_VIEW_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc,$(TIMING_VIEW_DIR)/$(DESIGN_TOP)_$(1)_$(TIMING_MODEL_CORNER_$(2)).lib,model_$(1)_$(2))
endef

own-check-timing-model:
	@rm -rf $(TIMING_DIR)
	@mkdir -p $(TIMING_DIR)
	@{ { test -f $(TIMING_VIEW_SOURCE) || { echo "no layout $(TIMING_VIEW_SOURCE) for the views"; false; }; } && \
	   $(MAKE) --no-print-directory $(TIMING_VIEW_TARGET) && \
	   $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call timing_views,$(mode),$(corner)))) \
	   python3 scripts/check_timing_model.py --results $(TIMING_DIR) --modes $(MODES) --corners $(CORNERS) \
	     --tolerance $(TIMING_TOLERANCE_PS) --sdc-tolerance $(TIMING_SDC_TOLERANCE_PS) \
	     --output $(TIMING_DIR)/report.txt; \
	 } > $(TIMING_DIR)/run.log 2>&1; \
	 $(call check_verdict,timing_model,$(TIMING_DIR)/run.log,$(TIMING_DIR)/verdict,$(TIMING_DIR)/run.log); \
	 status=$$?; { grep -vE '^(PASS|FAIL) ' $(TIMING_DIR)/report.txt 2> /dev/null; cat $(TIMING_DIR)/verdict; } \
	   > $(CHECKS_PATH)/timing_model.txt; exit $$status

# The faulty case is a small netlist with a register at every port group. Its
# models are written at the slow corner only, and the fast comparisons take
# them, so the check must fail there and pass at the slow corner.
TIMING_CASE       = tests/cases/timing_model
TIMING_CASE_DIR  ?= $(CHECKS_PATH)/bad/timing_model_views
TIMING_CASE_VIEWS = $(foreach mode,$(MODES),$(TIMING_CASE_DIR)/$(DESIGN_TOP)_$(mode)_slow.lib \
                      $(foreach corner,$(CORNERS),$(TIMING_CASE_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))

$(TIMING_CASE_DIR)/$(DESIGN_TOP)_%_slow.lib: $(TIMING_CASE)/%.sdc $(TIMING_CASE)/$(DESIGN_TOP).v flow/abstract.tcl
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $(@D)/abstract_$*.sdc
	cd $(@D) && MODE=$* CORNER=slow CORNER_LIBS="$(CORNER_LIBS_slow)" STAGE_IN=$(CURDIR)/$(TIMING_CASE)/$(DESIGN_TOP).v \
	  ABSTRACT_SDC=$(@D)/abstract_$*.sdc SPEF_FILE= MODEL_FILE=$@ \
	  timeout $(CHECK_TIMEOUT) $(call run_layout,$(FLOW_DIR)/abstract.tcl,$(@D)/abstract_$*.log) \
	  > /dev/null || { tail -30 $(@D)/abstract_$*.log; false; }

$(TIMING_CASE_DIR)/$(DESIGN_TOP)_%_slow.sdc: $(TIMING_CASE)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TIMING_CASE_DIR)/$(DESIGN_TOP)_%_fast.sdc: $(TIMING_CASE)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: timing-model-case-views own-check-timing-model-bad
timing-model-case-views:
	@$(MAKE) --no-print-directory $(TIMING_CASE_VIEWS)

BAD_ARGS_timing-model = CHECK_DATABASE=$(TIMING_CASE)/$(DESIGN_TOP).v TIMING_SPEF= \
                        TIMING_VIEW_SOURCE=$(TIMING_CASE)/$(DESIGN_TOP).v TIMING_VIEW_TARGET=timing-model-case-views \
                        TIMING_VIEW_DIR=$(TIMING_CASE_DIR) TIMING_CASE_DIR=$(TIMING_CASE_DIR) \
                        TIMING_SOURCE_DIR=$(TIMING_CASE) \
                        TIMING_MODEL_CORNER_fast=slow

own-checks-bad: own-check-timing-model-bad

own-check-timing-model-bad:
	@mkdir -p $(BAD_DIR)/timing_model
	@if $(MAKE) --no-print-directory own-check-timing-model CHECKS_DIR=$(BAD_DIR)/timing_model $(BAD_ARGS_timing-model) \
	     > $(BAD_DIR)/timing_model/make.out 2>&1; then \
	   echo "own-check-timing-model-bad: the swapped models passed"; exit 1; \
	 fi; \
	 grep -E '^FAIL ' $(BAD_DIR)/timing_model/timing_model.txt; \
	 if grep -qE '^FAIL .*(run ended with status|no verdict)' $(BAD_DIR)/timing_model/make.out; then \
	   echo "own-check-timing-model-bad: the check did not run"; exit 1; \
	 fi; \
	 if ! grep -qE '^FAIL timing_model: [a-z]+ fast ' $(BAD_DIR)/timing_model/timing_model.txt || \
	    grep -E '^FAIL timing_model' $(BAD_DIR)/timing_model/timing_model.txt | grep -qvE '^FAIL timing_model: [a-z]+ fast '; then \
	   echo "own-check-timing-model-bad: expected misses at the fast corner only"; exit 1; \
	 fi; \
	 echo "own-check-timing-model-bad: the swapped models failed at the fast corner and nowhere else"

# =============================================================================
# 8. Clock network slew at three corners
# =============================================================================

# Every pin of the clock network is held to the limit that the constraints
# give in their variable clock_transition. The check reads the final DEF with
# its extracted parasitics.
SLEW_CORNERS        = slow typical fast
SLEW_DESIGN        ?= $(CHECK_DEF)
SLEW_SPEF          ?= $(or $(CHECK_SPEF),$(if $(filter %.odb,$(CHECK_DATABASE)),$(wildcard $(CHECK_DATABASE:.odb=.spef))))
SLEW_RESULTS        = $(foreach mode,func shift,$(foreach corner,$(SLEW_CORNERS),$(CHECKS_WORK)/clock_slew_$(mode)_$(corner).txt))

own-check-clock-slew:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	 $(foreach mode,func shift,$(foreach corner,$(SLEW_CORNERS),\
	   $(call layout_check,clock_slew,clock_slew,$(mode),$(corner),$(SLEW_DESIGN),$(SLEW_SPEF)) || failed=1;)) \
	 cat $(SLEW_RESULTS) > $(CHECKS_PATH)/clock_slew.txt 2> /dev/null; exit $$failed

# A small netlist against three faulty limits: one below its slews, one
# missing and one that is no number. Each must fail in every functional run
# for its own reason.
SLEW_CASES                = below_limit no_limit not_number
SLEW_REASON_below_limit   = [1-9][0-9]* of [0-9]+ clock pins over, [a-z ]+$$
SLEW_REASON_no_limit      = sets no clock_transition
SLEW_REASON_not_number    = is not a positive number
SLEW_SHIFT_SDC_below_limit = $(BAD_CASES)/clock_slew/shift_below_limit.sdc

.PHONY: own-check-clock-slew-bad
own-checks-bad: own-check-clock-slew-bad

own-check-clock-slew-bad:
	@wrong=""; \
	$(foreach case,$(SLEW_CASES),\
	  mkdir -p $(BAD_DIR)/clock_slew_$(case); \
	  if $(MAKE) --no-print-directory own-check-clock-slew CHECKS_DIR=$(BAD_DIR)/clock_slew_$(case) \
	       CHECK_DATABASE=$(BAD_CASES)/clock_tree/rndv_engine.v CHECK_SPEF= \
	       FUNC_SDC=$(BAD_CASES)/clock_slew/func_$(case).sdc \
	       $(if $(SLEW_SHIFT_SDC_$(case)),SHIFT_SDC=$(SLEW_SHIFT_SDC_$(case))) \
	       > $(BAD_DIR)/clock_slew_$(case)/make.out 2>&1; then \
	    wrong="$$wrong $(case)(passed)"; \
	  fi; \
	  grep -E '^FAIL clock_slew func ' $(BAD_DIR)/clock_slew_$(case)/clock_slew.txt; \
	  if grep -qE '^FAIL .*(run ended with status|no verdict)' $(BAD_DIR)/clock_slew_$(case)/make.out; then \
	    wrong="$$wrong $(case)(did not run)"; \
	  elif [ "$$(grep -E '^FAIL clock_slew func ' $(BAD_DIR)/clock_slew_$(case)/clock_slew.txt \
	             | grep -cE '$(SLEW_REASON_$(case))')" -ne $(words $(SLEW_CORNERS)) ]; then \
	    wrong="$$wrong $(case)(not failed for its reason at every corner)"; \
	  fi;) \
	if [ -n "$$wrong" ]; then echo "own-check-clock-slew-bad: wrong on faulty limits:$$wrong"; exit 1; fi; \
	echo "own-check-clock-slew-bad: each faulty limit failed for its own reason at every corner"

# =============================================================================
# Faulty inputs
# =============================================================================

# Each check runs on its small faulty case and must fail there with a verdict
# of its own, not because it could not run.
BAD_CASES = tests/cases
BAD_DIR   = $(CHECKS_PATH)/bad

BAD_ARGS_scan-shift    = CHECK_NETLIST=$(BAD_CASES)/scan_shift/rndv_engine.v \
                         CHECK_SCAN_REPORT=$(BAD_CASES)/scan_shift/scan_chains.rpt
BAD_ARGS_reset-outputs = RESET_RTL_FILES=$(BAD_CASES)/reset_outputs/rndv_engine.sv
BAD_ARGS_clock-tree    = CHECK_DATABASE=$(BAD_CASES)/clock_tree/rndv_engine.v
BAD_ARGS_reset-ports   = CHECK_DATABASE=$(BAD_CASES)/timing_model/rndv_engine.v
BAD_ARGS_clock-gating  = CHECK_DATABASE=$(BAD_CASES)/clock_gating/rndv_engine.v
BAD_ARGS_spare-reach   = CHECK_DEF=$(BAD_CASES)/spare_reach/layout.def
BAD_ARGS_cell-mix      = CHECK_SYNTH_NETLIST=$(BAD_CASES)/cell_mix/rndv_engine.v \
                         CHECK_DEF=$(BAD_CASES)/cell_mix/layout.def
BAD_ARGS_clock-slew    = CHECK_DATABASE=$(BAD_CASES)/clock_tree/rndv_engine.v CHECK_SPEF= \
                         FUNC_SDC=$(BAD_CASES)/clock_slew/func_below_limit.sdc \
                         SHIFT_SDC=$(BAD_CASES)/clock_slew/shift_below_limit.sdc

own-checks-bad:
	@mkdir -p $(BAD_DIR)
	@wrong=""; \
	$(foreach check,$(OWN_CHECKS),\
	  if $(MAKE) --no-print-directory own-check-$(check) CHECKS_DIR=$(BAD_DIR) $(BAD_ARGS_$(check)) \
	       > $(BAD_DIR)/$(check).out 2>&1; then \
	    wrong="$$wrong $(check)(passed)"; \
	  elif grep -qE '^FAIL .*(run ended with status|no verdict)' $(BAD_DIR)/$(check).out; then \
	    wrong="$$wrong $(check)(did not run)"; \
	  fi; \
	  grep -E '^(PASS|FAIL) ' $(BAD_DIR)/$(check).out;) \
	if [ -n "$$wrong" ]; then echo "own-checks-bad: wrong on faulty cases:$$wrong"; exit 1; fi; \
	echo "own-checks-bad: every check failed on its faulty case"

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
