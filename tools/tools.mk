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
#
# The list comes from a sweep of every compare point (search: points), which
# ends INCONCLUSIVE (exit 2) and names each point as differing or open. The
# default search stops at its first difference and lists the rest from a
# diagnosis that has a fixed share of time, so on a slow or loaded machine
# its list came out short and changed from run to run. A second run with the
# default search still writes report.json, whose witnesses the cone matching
# reads. Its differences must all be on the list, though it may cover fewer.
COMPARE_TEMPLATE = tools/eqcheck_compare.yaml

# Sweep report
compare_points = python3 -c 'import json, re, sys; \
  report = json.load(open(sys.argv[1])); \
  reasons = report["reasons"]; \
  [reason["code"] for reason in reasons] == ["points-left"] or sys.exit("comparison: no list of points, " + report["why"]); \
  report["comparison"]["differences_truncated"] and sys.exit("comparison: the list of differences is cut short"); \
  counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reasons[0]["detail"]); \
  counts or sys.exit("comparison: no point count in: " + reasons[0]["detail"]); \
  differ, undecided = int(counts[1]), int(counts[2]); \
  undecided == 0 or sys.exit("comparison: %d compare points not decided, the list is incomplete" % undecided); \
  objects = reasons[0]["objects"]; \
  len(objects) == reasons[0]["objects_count"] == differ or sys.exit("comparison: the list of differences is cut short, %d of %d points named" % (len(objects), reasons[0]["objects_count"])); \
  all(point.startswith("differs ") for point in objects) or sys.exit("comparison: a point is neither differing nor open"); \
  differ > 0 or sys.exit("comparison: no point differs"); \
  print("\n".join(re.sub(r":data$$", "", point.split(" ", 1)[1]) for point in objects))' $(1)

# Witness report
compare_witnesses = python3 -c 'import json, re, sys; \
  report = json.load(open(sys.argv[1])); \
  points = set(open(sys.argv[2]).read().splitlines()); \
  names = {re.sub(r":data$$", "", difference["golden"]) for difference in report["comparison"]["differences"]}; \
  names or sys.exit("comparison: the witness run gives no difference"); \
  names <= points or sys.exit("comparison: the witness run differs at %s, which the list lacks" % min(names - points)); \
  print("comparison: %d points, witnesses for %d" % (len(points), len(names)))' $(1) $(2)

run_comparison   = cd $(1) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
                     test $$status -ne 0 || { tail -20 run.log; echo "comparison: exit 0, no difference found"; exit 1; }; \
                     test $$status -eq 2 || { tail -20 run.log; echo "comparison: exit $$status, no list of points"; exit 1; }; \
                     $(call compare_points,points.json) > points.next || { rm -f points.next; exit 1; }; \
                     sort -u points.next > $(2); rm -f points.next; test -s $(2) || exit 1; \
                     sed -e '/^search:/d' -e 's/^report_json:.*/report_json: report.json/' \
                         -e 's/^log_file:.*/log_file: eqcheck.log/' job.yaml > witnesses.yaml; \
                     $(EQUIV_TOOL) --config witnesses.yaml > witnesses.log 2>&1; status=$$?; \
                     test $$status -eq 1 || { tail -20 witnesses.log; echo "comparison: witness run exit $$status, no difference found"; exit 1; }; \
                     $(call compare_witnesses,report.json,$(2)); }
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
