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
SLVT_LIMIT_PCT       = 28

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

OWN_CHECKS = scan-shift reset-outputs clock-tree clock-gating cell-mix clock-slew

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
# 3, 4 and 6. Clock tree, gating and clock slew at both corners
# =============================================================================

# Arguments: script, check name, mode, corner
define layout_check
rm -f $(CHECKS_WORK)/$(2)_$(3)_$(4).txt; \
$(call check_layout_env,$(4)) CHECK_MODE=$(3) \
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

own-check-clock-gating:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	 $(call layout_check,clock_gating,clock_gating,func,slow) || failed=1; \
	 $(call layout_check,clock_gating,clock_gating,func,fast) || failed=1; \
	 cat $(CHECKS_WORK)/clock_gating_func_slow.txt $(CHECKS_WORK)/clock_gating_func_fast.txt > $(CHECKS_PATH)/clock_gating.txt 2> /dev/null; exit $$failed

own-check-clock-slew:
	@mkdir -p $(CHECKS_WORK)
	@failed=0; \
	 $(call layout_check,clock_slew,clock_slew,func,slow) || failed=1; \
	 $(call layout_check,clock_slew,clock_slew,func,fast) || failed=1; \
	 $(call layout_check,clock_slew,clock_slew,shift,slow) || failed=1; \
	 $(call layout_check,clock_slew,clock_slew,shift,fast) || failed=1; \
	 cat $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_WORK)/clock_slew_$(mode)_$(corner).txt)) > $(CHECKS_PATH)/clock_slew.txt 2> /dev/null; exit $$failed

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
BAD_ARGS_clock-gating  = CHECK_DATABASE=$(BAD_CASES)/clock_gating/rndv_engine.v
BAD_ARGS_cell-mix      = CHECK_SYNTH_NETLIST=$(BAD_CASES)/cell_mix/rndv_engine.v \
                         CHECK_DEF=$(BAD_CASES)/cell_mix/layout.def
BAD_ARGS_clock-slew    = CHECK_DATABASE=$(BAD_CASES)/clock_tree/rndv_engine.v \
                         FUNC_SDC=$(BAD_CASES)/clock_slew/func.sdc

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
