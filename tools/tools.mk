# -----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_TOOL     = gatesyn
run_synthesis  = $(SYNTH_TOOL) tools/synth.tcl

# Word-level reference of the RTL for the equivalence check, scan outputs off
run_reference  = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) --threads $(NUM_CORES) \
                   -G NUM_ITERATORS=$(NUM_ITERATORS) --remove-port scan_out \
                   $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
                   --findings $(1).findings -o $(1) $(or $(2),$(RTL_FILES))

# One unit of the RTL as a reference (top, output, libraries, files), and the
# same unit synthesized as a netlist to be proved against one. Memories are
# built from registers up to a 256 x 128 macro model.
run_unit_reference = $(SYNTH_TOOL) ref --top $(1) --threads $(NUM_CORES) \
                       $(foreach lib,$(3),--lib $(lib)) --findings $(2).findings -o $(2) $(4)
run_unit_synthesis = $(SYNTH_TOOL) --top $(1) --threads $(NUM_CORES) $(foreach lib,$(3),--lib $(lib)) \
                       --mem-max-bits 32768 --same-polarity --dont-use 'DFFHQx4*' -o $(2) $(4)

# =============================================================================
# Layout
# =============================================================================

LAYOUT_TOOL    = laypnr
run_layout     = $(LAYOUT_TOOL) -exit -no_init -threads $(NUM_CORES) -log $(2) $(1)

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_TOOL     = eqcheck
EQUIV_WALL_S   = 1500
run_equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml
EQUIV_TEMPLATE  = tools/eqcheck_%.yaml
GATING_TEMPLATE = tools/eqcheck_gating.yaml
UNIT_TEMPLATE   = tools/eqcheck_unit.yaml
equivalence_verdict = grep -h "Verdict" $(1) | sed 's/.*Verdict/$(2) Verdict/' | cut -c1-160

# Two synthesized netlists register by register (folder, list of the
# registers whose next state differs). Only a difference passes, since the
# netlists come from different RTL.
COMPARE_TEMPLATE = tools/eqcheck_compare.yaml
run_comparison   = cd $(1) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
                     test $$status -eq 1 || { tail -20 run.log; echo "comparison: exit $$status, no difference found"; exit 1; }; \
                     grep -q '"differences_truncated":false' report.json || { echo "comparison: the list of differences is cut short"; exit 1; }; \
                     grep -h "Found difference for PO:" eqcheck.log | sed 's/.*PO: //; s/:data .*//; s/:data$$//' \
                       | sort -u > $(2); test -s $(2); }
golden_x_setting = $$(grep -q '^x ' $(1) && echo dont_care || echo free)

# =============================================================================
# Simulation
# =============================================================================

SIM_TOOL       = poppy

# Four-state run of a testbench top from files and plusargs. Netlists run on
# the kit's cell models with their timing off.
run_simulation      = $(SIM_TOOL) sim --top $(1) --seed 1 $(2)
run_gate_simulation = $(SIM_TOOL) sim -nospecify --top $(1) --seed 1 $(2)

# Two-state build of a testbench with the options of Verilator, for traces
# that are read after the run
run_verilate        = $(SIM_TOOL) verilate

# =============================================================================
# Presence
# =============================================================================

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
