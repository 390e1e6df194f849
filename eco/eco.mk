# -----------------------------------------------------------------------------
# eco.mk : functional ECO on the routed release layout
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# The patches of a change, given as ECO_PATCHES, apply in the order given to
# a copy of rtl/, and the ECO starts from the release layout, which this file
# never rebuilds.
ECO_PATCHES      ?=
# ECO_NAME gives the ECO's folder, so that trial mappings can be kept apart
ECO_NAME         ?= eco
ECO_DIR           = $(BUILD_PATH)/$(ECO_NAME)
ECO_STAMPS        = $(ECO_DIR)/stamps
ECO_RTL_DIR       = $(ECO_DIR)/rtl
ECO_DESIGN        = $(ECO_DIR)/design.json
ECO_RTL_FILES    := $(patsubst rtl/%,$(BUILD)/$(ECO_NAME)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_NETLIST       = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_CHANGE         = $(ECO_STAGE_DIR)/8_change.odb
ECO_FINAL         = $(ECO_STAGE_DIR)/9_final.odb
ECO_FINAL_SPEF    = $(ECO_STAGE_DIR)/9_final.spef
ECO_FINAL_GDS     = $(ECO_STAGE_DIR)/9_final.gds
ECO_THREADS      ?= $(NUM_CORES)

RELEASE_NETLIST   = $(STAGE_DIR)/9_final.v
RELEASE_SCAN      = $(STAGE_DIR)/scan_chains.rpt
RELEASE_FILES     = $(NETLIST) $(RELEASE_NETLIST) $(FINAL) $(FINAL_DEF) $(RELEASE_SCAN)

.PHONY: eco eco-rtl eco-synth eco-compare eco-route eco-equivalence

# =============================================================================
# Release layout
# =============================================================================

# The release files are read, never made here, so that no release stage runs
# again on their account
$(ECO_STAMPS)/release: FORCE
	@for file in $(RELEASE_FILES); do \
	  test -f $$file || { echo "eco: $$file is missing, make route builds the release layout"; exit 1; }; \
	done
	$(call content_stamp,release,$(RELEASE_FILES))

# =============================================================================
# Patched RTL
# =============================================================================

$(ECO_STAMPS)/rtl: $(RTL_FILES) $(ECO_PATCHES) $(DESIGN_FILE) eco/eco.mk FORCE
	$(call content_stamp,$(ECO_PATCHES) $(BUILD),$(RTL_FILES) $(ECO_PATCHES) $(DESIGN_FILE) eco/eco.mk)

# A patch may only change files of the design's source list, and the design
# description names the patched RTL
$(ECO_DESIGN): $(ECO_STAMPS)/rtl
	@test -n "$(ECO_PATCHES)" || { echo "eco: no change given, name its patches in ECO_PATCHES"; exit 1; }
	rm -rf $(ECO_RTL_DIR) $@
	mkdir -p $(ECO_RTL_DIR)
	cp -p rtl/* $(ECO_RTL_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  for file in $$(awk '/^\+\+\+ /{print $$2}' $$patch); do \
	    case " $(RTL_FILES) " in \
	      *" $${file#*/} "*) ;; \
	      *) echo "eco: $$patch changes $$file, which is not a design source"; exit 1 ;; \
	    esac; \
	  done; \
	  echo "patch $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) -i $$(readlink -f $$patch) || exit 1; \
	done
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_FILE)")); \
	  design["files"] = sys.argv[1:]; \
	  json.dump(design, open("$@", "w"), indent=2)' $(ECO_RTL_FILES)

eco-rtl: $(ECO_DESIGN)

# =============================================================================
# Synthesis
# =============================================================================

$(ECO_STAMPS)/synth: $(ECO_DESIGN) tools/synth.tcl constraints/func.sdc FORCE
	$(call content_stamp,$(CORE_PERIOD_PS) $(NUM_ITERATORS) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) \
	  $(SLVT_MAX_PCT) $(ECO_RTL_FILES),$(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc)

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=constraints/func.sdc RTL_FILES="$(ECO_RTL_FILES)" \
	  $(run_synthesis) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; false; }
	@cat $(ECO_SYNTH_DIR)/counts.rpt

eco-synth: $(ECO_NETLIST)

# =============================================================================
# Registers that the patch changes
# =============================================================================

# The release's synthesized netlist against the patched RTL's, register by
# register. The check must find a difference, and the registers at which it
# does are the change.
ECO_COMPARE_DIR = $(or $(realpath $(BUILD)),$(BUILD_PATH))/$(ECO_NAME)/compare
ECO_POINTS      = $(ECO_COMPARE_DIR)/points.txt

$(ECO_POINTS): $(ECO_NETLIST) $(ECO_STAMPS)/release $(COMPARE_TEMPLATE) tools/tools.mk
	rm -rf $(ECO_COMPARE_DIR) && mkdir -p $(ECO_COMPARE_DIR)/in
	cp $(NETLIST) $(ECO_COMPARE_DIR)/in/release.v
	cp $(ECO_NETLIST) $(ECO_COMPARE_DIR)/in/patched.v
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),"$(lib)",)|' \
	    -e 's|,]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	    $(COMPARE_TEMPLATE) > $(ECO_COMPARE_DIR)/job.yaml
	$(call run_comparison,$(ECO_COMPARE_DIR),$@)
	@echo "eco: $$(wc -l < $@) registers changed"; cat $@

eco-compare: $(ECO_POINTS)

# =============================================================================
# Cells of the change
# =============================================================================

# The changed registers' fan-in cones of the patched netlist are copied onto
# the release's final netlist wherever no net of the release carries the
# same function, as new cells beside the logic. Nets are matched by
# simulation, with the comparison's witnesses among the cycles, and the
# equivalence check proves the result.
ECO_EDITS          = $(ECO_DIR)/edits.tcl
ECO_STAGE_DIR      = $(ECO_DIR)/layout
ECO_LAYOUT_STAMPS  = $(ECO_STAGE_DIR)/stamps
ECO_CONE_ARGS      = $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
                     $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --macros "$(MACROS)"
ECO_SCRIPT         = eco/insert.tcl

$(ECO_STAMPS)/edits: $(ECO_POINTS) $(ECO_NETLIST) $(ECO_STAMPS)/release eco/cones.py FORCE
	$(call content_stamp,$(SLOW_LIBS),$(ECO_POINTS) $(ECO_NETLIST) $(ECO_STAMPS)/release eco/cones.py)

$(ECO_EDITS): $(ECO_STAMPS)/edits
	python3 eco/cones.py --release $(NETLIST) --patched $(ECO_NETLIST) --routed $(RELEASE_NETLIST) \
	  $(ECO_CONE_ARGS) --points $(ECO_POINTS) --witnesses $(ECO_COMPARE_DIR)/report.json \
	  --output $@ > $(ECO_DIR)/edits.log 2>&1 || { cat $(ECO_DIR)/edits.log; rm -f $@; false; }
	@cat $(ECO_DIR)/edits.log

.PHONY: eco-edits
eco-edits: $(ECO_EDITS)

# =============================================================================
# Layout
# =============================================================================

# The change is wired on the release's final database and only the nets
# whose pins changed are routed, with the clock wires held. New cells are
# placed beside the logic with every release cell locked, and sized with the
# release's cells held.
export ECO_SETUP_MARGIN_PS ?= 20
ECO_ADDED = eco_*

$(ECO_LAYOUT_STAMPS)/8_change: $(ECO_EDITS) $(ECO_STAMPS)/release $(ECO_SCRIPT) flow/open.tcl FORCE
	$(call content_stamp,$(CORE_PERIOD_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(MIN_CLOCK_LAYER) $(ROUTE_ITERATIONS) $(SLOW_LIBS) $(MACRO_LIBS) $(ECO_SETUP_MARGIN_PS) $(FILL_CELLS),\
	  $(ECO_EDITS) $(ECO_STAMPS)/release $(ECO_SCRIPT) flow/open.tcl)

$(ECO_CHANGE): $(ECO_LAYOUT_STAMPS)/8_change
	@mkdir -p $(ECO_STAGE_DIR)
	cd $(ECO_STAGE_DIR) && NUM_CORES=$(ECO_THREADS) STAGE_DIR=$(ECO_STAGE_DIR) STAGE_IN=$(FINAL) \
	  ECO_EDITS=$(ECO_EDITS) ECO_SETUP_MARGIN=$$(echo "$(ECO_SETUP_MARGIN_PS) / 1000" | bc -l) \
	  timeout 3600 $(call run_layout,$(CURDIR)/$(ECO_SCRIPT),$(ECO_STAGE_DIR)/8_change.log) \
	  > /dev/null || { tail -30 $(ECO_STAGE_DIR)/8_change.log; false; }
	@grep -E "^insert: [0-9]" $(ECO_STAGE_DIR)/8_change.log

$(ECO_LAYOUT_STAMPS)/9_final: $(ECO_CHANGE) flow/final.tcl flow/open.tcl FORCE
	$(call content_stamp,$(RCX_RULES) $(SLOW_LIBS) $(MACRO_LIBS),$(ECO_CHANGE) flow/final.tcl flow/open.tcl)

$(ECO_FINAL): $(ECO_LAYOUT_STAMPS)/9_final
	cd $(ECO_STAGE_DIR) && NUM_CORES=$(ECO_THREADS) STAGE_DIR=$(ECO_STAGE_DIR) STAGE_IN=$(ECO_CHANGE) \
	  timeout 3600 $(call run_layout,$(FLOW_DIR)/final.tcl,$(ECO_STAGE_DIR)/9_final.log) \
	  > /dev/null || { tail -30 $(ECO_STAGE_DIR)/9_final.log; false; }

$(ECO_FINAL_SPEF) $(ECO_STAGE_DIR)/9_final.def $(ECO_STAGE_DIR)/9_final.v: $(ECO_FINAL) ;

$(ECO_FINAL_GDS): $(ECO_FINAL) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_STAGE_DIR)/9_final.def --top $(DESIGN_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cells $(gds)) --black-box 'fakeram.*' --out $@ \
	  > $(ECO_STAGE_DIR)/9_gds.log 2>&1 || { tail -20 $(ECO_STAGE_DIR)/9_gds.log; false; }

# Timing of each mode at each corner from the final SPEF
$(ECO_STAGE_DIR)/9_final.timing: $(ECO_FINAL) flow/route_timing.tcl constraints/func.sdc constraints/shift.sdc
	@rm -f $@.next
	@libs_slow="$(CORNER_LIBS_slow)"; libs_fast="$(CORNER_LIBS_fast)"; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  eval "corner_libs=\$$libs_$$corner"; \
	  cd $(ECO_STAGE_DIR) && NUM_CORES=$(ECO_THREADS) FLOW_SDC=$(CURDIR)/constraints/$$mode.sdc STAGE_IN=$< \
	    CORNER_LIBS="$$corner_libs" PARASITICS=$(ECO_FINAL_SPEF) \
	    REPORT_FILE=$(ECO_STAGE_DIR)/9_final.$$mode.$$corner.rpt \
	    timeout 1800 $(call run_layout,$(FLOW_DIR)/route_timing.tcl,$(ECO_STAGE_DIR)/9_final.$$mode.$$corner.log) \
	    > /dev/null || { tail -30 $(ECO_STAGE_DIR)/9_final.$$mode.$$corner.log; exit 1; }; \
	  grep -E "^(worst slack|tns)" $(ECO_STAGE_DIR)/9_final.$$mode.$$corner.rpt | sed "s/^/eco 9_final $$mode $$corner: /" >> $@.next; \
	done; done
	@mv $@.next $@
	@cat $@

# Slack through each cell of the change and the wire of each net that the
# change joined, in each mode at SS, TT and FF
ECO_CHANGE_REPORT = $(ECO_STAGE_DIR)/9_final.change.rpt
ECO_CORNER_LIBS_slow    = $(SLOW_LIBS) $(MACRO_LIBS)
ECO_CORNER_LIBS_typical = $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)
ECO_CORNER_LIBS_fast    = $(FAST_LIBS) $(MACRO_LIBS)

$(ECO_CHANGE_REPORT): $(ECO_FINAL) eco/report_change.tcl constraints/func.sdc constraints/shift.sdc
	@rm -f $@.next
	@nets="$$(awk '$$1 == "net" {print $$2}' $(ECO_STAGE_DIR)/8_change_cells.rpt)"; \
	for mode in $(MODES); do for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(ECO_CORNER_LIBS_slow)";; typical) libs="$(ECO_CORNER_LIBS_typical)";; \
	    fast) libs="$(ECO_CORNER_LIBS_fast)";; esac; \
	  cd $(ECO_STAGE_DIR) && NUM_CORES=$(ECO_THREADS) MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" \
	    FLOW_SDC=$(CURDIR)/constraints/$$mode.sdc STAGE_IN=$< SPEF_FILE=$(ECO_FINAL_SPEF) REPORT_FILE=$@.next \
	    CHANGE_CELLS='$(ECO_ADDED)' CHANGE_NETS="$$nets" \
	    timeout 1800 $(call run_layout,$(CURDIR)/eco/report_change.tcl,$(ECO_STAGE_DIR)/change.$$mode.$$corner.log) \
	    > /dev/null || { tail -20 $(ECO_STAGE_DIR)/change.$$mode.$$corner.log; exit 1; }; \
	done; done
	@mv $@.next $@

# Cells and nets that the ECO changed, against the release: only the change's
# cells are added, fill aside, and only the nets that it changed are routed
# again, apart from those that the router moved to make way for new cells
ECO_REROUTED = $(ECO_STAGE_DIR)/9_final.rerouted.rpt
ECO_REROUTED_ARGS = --before $(FINAL_DEF) --after $(ECO_STAGE_DIR)/9_final.def \
                    --changed $(ECO_STAGE_DIR)/8_change_cells.rpt

.PHONY: eco-rerouted eco-rerouted-bad eco-masks eco-checks
eco-rerouted: $(ECO_FINAL)
	python3 eco/rerouted.py $(ECO_REROUTED_ARGS) --report $(ECO_REROUTED) \
	  --added '$(ECO_ADDED)' --fill 'FILLER_*' --neighbours

# With no cell allowed in, the new cells and the moved neighbours must fail
eco-rerouted-bad: $(ECO_FINAL)
	@if python3 eco/rerouted.py $(ECO_REROUTED_ARGS) --report $(ECO_DIR)/rerouted_bad.rpt; then \
	  echo "eco-rerouted-bad: the ECO passed as a metal-only change"; exit 1; \
	fi; \
	grep -q "^FAIL rerouted: " $(ECO_DIR)/rerouted_bad.rpt || { echo "eco-rerouted-bad: no verdict"; exit 1; }; \
	echo "eco-rerouted-bad: refused as expected"

# A copy of the ECO's DEF with one wire of one clock net moved must fail,
# even with the new cells and the router's neighbours allowed
ECO_CLOCK_BAD_DEF = $(ECO_DIR)/rerouted_clock_bad.def

.PHONY: eco-rerouted-clock-bad
eco-rerouted-clock-bad: $(ECO_FINAL)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  match = re.search(r"\+ USE CLOCK[^;]*?\+ ROUTED \S+ \( (\d+) ", text); \
	  match or sys.exit("eco-rerouted-clock-bad: no routed clock net"); \
	  open(sys.argv[2], "w").write(text[:match.start(1)] + str(int(match.group(1)) + 54) + text[match.end(1):])' \
	  $(ECO_STAGE_DIR)/9_final.def $(ECO_CLOCK_BAD_DEF)
	@if python3 eco/rerouted.py --before $(FINAL_DEF) --after $(ECO_CLOCK_BAD_DEF) \
	      --changed $(ECO_STAGE_DIR)/8_change_cells.rpt --report $(ECO_DIR)/rerouted_clock_bad.rpt \
	      --added '$(ECO_ADDED)' --fill 'FILLER_*' --neighbours; then \
	  echo "eco-rerouted-clock-bad: a moved clock wire passed"; exit 1; \
	fi; \
	grep -q "^rerouted clock net" $(ECO_DIR)/rerouted_clock_bad.rpt || { echo "eco-rerouted-clock-bad: no clock net named"; exit 1; }; \
	rm -f $(ECO_CLOCK_BAD_DEF); \
	echo "eco-rerouted-clock-bad: refused as expected"

# Layers of the GDS that the ECO changed, which a respin recuts
eco-masks: $(ECO_FINAL_GDS)
	$(MAKE) gds-layers GDS_LAYERS_B=$(ECO_FINAL_GDS) \
	  GDS_LAYERS_ADDED='$(ECO_ADDED)' GDS_LAYERS_FILL='FILLER_*'

eco-checks: eco-compare eco-equivalence eco-rerouted eco-rerouted-bad eco-rerouted-clock-bad eco-masks gds-layers-bad \
            $(ECO_CHANGE_REPORT)

eco-route: $(ECO_FINAL)

.PHONY: eco-timing
eco-timing: $(ECO_STAGE_DIR)/9_final.timing

eco: $(ECO_NETLIST) $(ECO_FINAL_GDS) $(ECO_STAGE_DIR)/9_final.timing

# =============================================================================
# Equivalence
# =============================================================================

# The patched RTL against the ECO's synthesized netlist, guided by its
# stages, then that netlist against the ECO's final netlist
ECO_EQUIV_DIR     = $(or $(realpath $(BUILD)),$(BUILD_PATH))/$(ECO_NAME)/equivalence
ECO_EQUIV_NETLIST = $(ECO_STAGE_DIR)/9_final.v

$(ECO_EQUIV_DIR)/reference.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_EQUIV_DIR)/reference.v: $(ECO_STAMPS)/synth tools/tools.mk
	@mkdir -p $(@D)
	$(call run_reference,$@) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; false; }

$(ECO_EQUIV_DIR)/%/job.yaml: $(ECO_EQUIV_DIR)/reference.v $(ECO_NETLIST) $(ECO_EQUIV_NETLIST) \
                             $(EQUIV_TEMPLATE) tools/equiv_netlist.py tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(ECO_EQUIV_DIR)/reference.v $(@D)/in/
	cp -r $(ECO_SYNTH_DIR)/stages $(@D)/in/stages
	python3 tools/equiv_netlist.py $(DESIGN_TOP) $(ECO_NETLIST) $(@D)/in/synth.v
	python3 tools/equiv_netlist.py $(DESIGN_TOP) $(ECO_EQUIV_NETLIST) $(@D)/in/layout.v
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),"$(lib)",)|' \
	    -e 's|,]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	    -e "s|@GOLDEN_X@|$(call golden_x_setting,$(ECO_EQUIV_DIR)/reference.v.findings)|" \
	    $(subst %,$*,$(EQUIV_TEMPLATE)) > $@

$(ECO_EQUIV_DIR)/%/pass: $(ECO_EQUIV_DIR)/%/job.yaml
	rm -f $@
	$(call run_equivalence,$(@D)) > $(@D)/run.log 2>&1 || { tail -30 $(@D)/run.log; false; }
	$(call equivalence_verdict,$(@D)/run.log,eco $*)
	touch $@

eco-equivalence: $(foreach job,$(EQUIV_JOBS),$(ECO_EQUIV_DIR)/$(job)/pass)
