# -----------------------------------------------------------------------------
# eco.mk : functional ECO on the routed release layout
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# The patches apply in name order to a copy of rtl/, and the ECO starts from
# the release layout, which this file never rebuilds.
ECO_PATCHES      ?= $(sort $(wildcard eco/*.patch))
ECO_DIR           = $(BUILD_PATH)/eco
ECO_STAMPS        = $(ECO_DIR)/stamps
ECO_RTL_DIR       = $(ECO_DIR)/rtl
ECO_DESIGN        = $(ECO_DIR)/design.json
ECO_RTL_FILES    := $(patsubst rtl/%,$(BUILD)/eco/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_NETLIST       = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_EDITS         = $(ECO_DIR)/edits.tcl
ECO_STAGE_DIR     = $(ECO_DIR)/layout
ECO_PATCHED       = $(ECO_STAGE_DIR)/8_patch.odb
ECO_REPAIRED      = $(ECO_STAGE_DIR)/8_eco.odb
ECO_FINAL         = $(ECO_STAGE_DIR)/9_final.odb
ECO_FINAL_SPEF    = $(ECO_STAGE_DIR)/9_final.spef
ECO_FINAL_GDS     = $(ECO_STAGE_DIR)/9_final.gds
ECO_THREADS      ?= $(NUM_CORES)

# Setup margin in ps of the new cones' repair on placement estimates, which
# read about 25 ps better than the routed layout in the release's stages
export ECO_PATCH_SETUP_MARGIN = 40

# Skew in ps at SS beyond which a core_clk leaf is upsized after the first
# repair: the release's own skew
export ECO_SKEW_TARGET = 75

RELEASE_NETLIST   = $(STAGE_DIR)/9_final.v
RELEASE_SCAN      = $(STAGE_DIR)/scan_chains.rpt
RELEASE_FILES     = $(NETLIST) $(RELEASE_NETLIST) $(FINAL) $(FINAL_DEF) $(RELEASE_SCAN)

.PHONY: eco eco-rtl eco-synth eco-edits eco-route eco-equivalence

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

$(ECO_STAMPS)/rtl: $(RTL_FILES) $(ECO_PATCHES) design.json FORCE
	$(call content_stamp,$(ECO_PATCHES) $(BUILD),$(RTL_FILES) $(ECO_PATCHES) design.json)

# A patch may only change files of the design's source list
$(ECO_DESIGN): $(ECO_STAMPS)/rtl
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
	@test -n "$(ECO_PATCHES)" || echo "eco: no patch given, the ECO repeats the release"
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = sys.argv[1:]; json.dump(design, open("$@", "w"), indent=2)' $(ECO_RTL_FILES)

eco-rtl: $(ECO_DESIGN)

# =============================================================================
# Synthesis
# =============================================================================

$(ECO_STAMPS)/synth: $(ECO_DESIGN) tools/synth.tcl constraints/func.sdc FORCE
	$(call content_stamp,$(NUM_ITERATORS) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) \
	  $(SLVT_MAX_PCT) $(ECO_RTL_FILES),$(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc)

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=constraints/func.sdc RTL_FILES="$(ECO_RTL_FILES)" \
	  $(run_synthesis) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; false; }
	@cat $(ECO_SYNTH_DIR)/counts.rpt

eco-synth: $(ECO_NETLIST)

# =============================================================================
# Edit script
# =============================================================================

$(ECO_EDITS): $(ECO_NETLIST) $(ECO_STAMPS)/release eco/cones.py
	python3 eco/cones.py --release $(NETLIST) --patched $(ECO_NETLIST) --routed $(RELEASE_NETLIST) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
	  --macros "$(MACROS)" \
	  --output $@ > $(ECO_DIR)/cones.log 2>&1 || { tail -30 $(ECO_DIR)/cones.log; false; }
	@grep "^cones:" $(ECO_DIR)/cones.log

eco-edits: $(ECO_EDITS)

# =============================================================================
# Layout
# =============================================================================

# Edits, placement of the new cells and routing of the touched nets
$(ECO_STAMPS)/8_patch: $(ECO_EDITS) $(ECO_STAMPS)/release eco/patch.tcl flow/open.tcl FORCE
	$(call content_stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	  $(ROUTE_ITERATIONS) $(ANTENNA_ROUNDS) $(FILL_CELLS) $(SLOW_LIBS) $(MACRO_LIBS) $(ECO_PATCH_SETUP_MARGIN) \
	  $(SCAN_CHAINS) $(CTS_BUFFERS),\
	  $(ECO_EDITS) $(ECO_STAMPS)/release eco/patch.tcl flow/open.tcl)

$(ECO_PATCHED): $(ECO_STAMPS)/8_patch
	@mkdir -p $(ECO_STAGE_DIR)
	cd $(ECO_STAGE_DIR) && NUM_CORES=$(ECO_THREADS) STAGE_DIR=$(ECO_STAGE_DIR) STAGE_IN=$(FINAL) \
	  ECO_EDITS=$(ECO_EDITS) RELEASE_SCAN=$(RELEASE_SCAN) \
	  timeout 3600 $(call run_layout,$(CURDIR)/eco/patch.tcl,$(ECO_STAGE_DIR)/8_patch.log) \
	  > /dev/null || { tail -30 $(ECO_STAGE_DIR)/8_patch.log; false; }
	@grep "^patch:" $(ECO_STAGE_DIR)/8_patch.log

# The release's own timing repair and final stage, unchanged, on the ECO's
# folders, each redone when the content of its inputs or settings changes.
# Arguments: folder, stage, script, input, stamp.
ECO_STAGE_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(TIMED_MODES) \
                     $(CORNERS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(RCX_RULES) $(ECO_SETUP_MARGIN) \
                     $(ECO_HOLD_MARGIN) $(ROUTE_ITERATIONS) $(ANTENNA_ROUNDS) $(FILL_CELLS)
ECO_STAGE_FILES    = flow/open.tcl flow/scenes.tcl flow/port_buffers.tcl constraints/func.sdc \
                     constraints/shift.sdc

define eco_stage
$(ECO_STAMPS)/$(5): $(4) flow/$(3) $(ECO_STAGE_FILES) FORCE
	$$(call content_stamp,$$(ECO_STAGE_SETTINGS),$(4) flow/$(3) $(ECO_STAGE_FILES))

$(1)/$(2).odb: $(ECO_STAMPS)/$(5)
	@mkdir -p $(1)
	cd $(1) && NUM_CORES=$(ECO_THREADS) STAGE_DIR=$(1) STAGE_IN=$(4) \
	  timeout 3600 $$(call run_layout,$(FLOW_DIR)/$(3),$(1)/$(2).log) \
	  > /dev/null || { tail -30 $(1)/$(2).log; false; }
	@grep -E "^eco: (after|nothing|[0-9]+ cells)" $(1)/$(2).log || true
endef

# The repair runs twice, since the new cells' loads on old nets can leave
# slew faults that one pass does not clear, and the second pass also repairs
# what the upsized clock leaves changed. A pass with nothing to repair passes
# the layout on.
ECO_FIRST_REPAIR  = $(ECO_STAGE_DIR)/first_repair/8_eco.odb

$(eval $(call eco_stage,$(ECO_STAGE_DIR)/first_repair,8_eco,eco.tcl,$(ECO_PATCHED),8_eco_first))

# Leaves of old trees that the patch's wires slowed are upsized between the
# two repairs
ECO_CLOCK         = $(ECO_STAGE_DIR)/8_clock.odb

$(ECO_STAMPS)/8_clock: $(ECO_FIRST_REPAIR) eco/clock_skew.tcl flow/open.tcl FORCE
	$(call content_stamp,$(ECO_STAGE_SETTINGS) $(ECO_SKEW_TARGET) $(CTS_BUFFERS),\
	  $(ECO_FIRST_REPAIR) eco/clock_skew.tcl flow/open.tcl)

$(ECO_CLOCK): $(ECO_STAMPS)/8_clock
	cd $(ECO_STAGE_DIR) && NUM_CORES=$(ECO_THREADS) STAGE_DIR=$(ECO_STAGE_DIR) STAGE_IN=$(ECO_FIRST_REPAIR) \
	  timeout 3600 $(call run_layout,$(CURDIR)/eco/clock_skew.tcl,$(ECO_STAGE_DIR)/8_clock.log) \
	  > /dev/null || { tail -30 $(ECO_STAGE_DIR)/8_clock.log; false; }
	@grep "^clock_skew:" $(ECO_STAGE_DIR)/8_clock.log

$(eval $(call eco_stage,$(ECO_STAGE_DIR),8_eco,eco.tcl,$(ECO_CLOCK),8_eco))
$(eval $(call eco_stage,$(ECO_STAGE_DIR),9_final,final.tcl,$(ECO_REPAIRED),9_final))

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

eco-route: $(ECO_FINAL)

eco: $(ECO_FINAL_GDS) $(ECO_STAGE_DIR)/9_final.timing

# =============================================================================
# Equivalence
# =============================================================================

# The patched RTL against the ECO's synthesized netlist, guided by its
# stages, then that netlist against the ECO's final netlist
ECO_EQUIV_DIR     = $(or $(realpath $(BUILD)),$(BUILD_PATH))/eco/equivalence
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
