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
ECO_STAGE_DIR     = $(ECO_DIR)/layout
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
# Registers that the patch changes
# =============================================================================

# The release's synthesized netlist against the patched RTL's, register by
# register. The check must find a difference, and the registers at which it
# does are the change.
ECO_COMPARE_DIR = $(or $(realpath $(BUILD)),$(BUILD_PATH))/eco/compare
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
# Cones of the change
# =============================================================================

SPARE_CHANGE      = python3 eco/spare_change.py
SPARE_CHANGE_LIBS = $(foreach lib,$(SLOW_LIBS),--liberty $(lib))

.PHONY: eco-cones
# Cells of the changed registers' cones in the resynthesized netlist, by kind,
# against one bank
eco-cones: $(ECO_POINTS)
	$(SPARE_CHANGE) cones $(SPARE_CHANGE_LIBS) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --macros "$(MACROS)" --spare-cells "$(SPARE_CELLS)" --release $(NETLIST) --patched $(ECO_NETLIST) \
	  --points $(ECO_POINTS) | tee $(ECO_DIR)/cones.rpt

# =============================================================================
# Nets of the change's inputs
# =============================================================================

ECO_MATCHES     = $(ECO_DIR)/matches.txt
ECO_MATCH_SIGNALS = $(foreach index,$(shell seq 0 $$(($(NUM_ITERATORS) - 1))),\
                      --signal 'gen_iterator[$(index)].u_layout_iterator.run_ready' \
                      --signal 'u_request_generator.pick[$(index)]') \
                    --signal 'u_request_generator.load' 

# The release RTL and the release's final netlist, simulated side by side
$(ECO_MATCHES): $(ECO_STAMPS)/release $(RTL_FILES) design.json eco/match_nets.py eco/eco.mk
	@mkdir -p $(ECO_DIR)/match
	python3 eco/match_nets.py --netlist $(RELEASE_NETLIST) --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --design design.json --parameter NUM_ITERATORS=$(NUM_ITERATORS) --threads $(NUM_CORES) \
	  --work-dir $(ECO_DIR)/match $(ECO_MATCH_SIGNALS) \
	  --output $@ > $(ECO_DIR)/match.log 2>&1 || { tail -30 $(ECO_DIR)/match.log; false; }
	@grep -E "^signal|^  net" $@

# The change's cells are new cells of the spare kinds, placed beside the
# logic they serve (ECO_CELLS = new), or the spares of each iterator's bank
# (ECO_CELLS = spares), the metal-only change, which missed setup at SS.
# ECO_MAPPING names the mapping onto the spare kinds, ECO_NETS the nets
# that the rebuilt mapping reads (ITERATOR:ROLE=NET), and ECO_NET_LAYERS
# holds the change's new and rerouted nets to a range of layers at
# ECO_NET_SPACING times the spacing.
export ECO_CELLS       ?= new
ECO_MAPPING            ?= direct
ECO_NETS               ?=
export ECO_NET_LAYERS  ?=
export ECO_NET_SPACING ?= 2
ECO_CHANGE_EDITS        = $(ECO_STAGE_DIR)/change_edits.tcl
ECO_LAYOUT_STAMPS       = $(ECO_STAGE_DIR)/stamps

# The edits must change exactly the registers at which the release's and the
# patched RTL's netlists differ
$(ECO_LAYOUT_STAMPS)/edits: $(ECO_MATCHES) $(ECO_POINTS) $(ECO_SPARES) eco/spare_change.py FORCE
	$(call content_stamp,$(ECO_MAPPING) $(ECO_NETS) $(SPARE_CELLS) $(NUM_ITERATORS),\
	  $(ECO_MATCHES) $(ECO_POINTS) eco/spare_change.py)

$(ECO_CHANGE_EDITS): $(ECO_LAYOUT_STAMPS)/edits
	$(SPARE_CHANGE) edits --mapping $(ECO_MAPPING) --spare-cells "$(SPARE_CELLS)" --matches $(ECO_MATCHES) \
	  --points $(ECO_POINTS) --iterators $(NUM_ITERATORS) $(foreach net,$(ECO_NETS),--net $(net)) --output $@

# =============================================================================
# Layout
# =============================================================================

# The change's cells are wired on the release's final database, and only
# the nets that the change joins are routed
$(ECO_LAYOUT_STAMPS)/8_change: $(ECO_CHANGE_EDITS) $(ECO_STAMPS)/release eco/change.tcl flow/open.tcl FORCE
	$(call content_stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	  $(ROUTE_ITERATIONS) $(SLOW_LIBS) $(MACRO_LIBS) $(ECO_NET_LAYERS) $(ECO_NET_SPACING) $(ECO_CELLS) $(FILL_CELLS),\
	  $(ECO_CHANGE_EDITS) $(ECO_STAMPS)/release eco/change.tcl flow/open.tcl)

$(ECO_CHANGE): $(ECO_LAYOUT_STAMPS)/8_change
	@mkdir -p $(ECO_STAGE_DIR)
	cd $(ECO_STAGE_DIR) && NUM_CORES=$(ECO_THREADS) STAGE_DIR=$(ECO_STAGE_DIR) STAGE_IN=$(FINAL) \
	  ECO_EDITS=$(ECO_CHANGE_EDITS) \
	  timeout 3600 $(call run_layout,$(CURDIR)/eco/change.tcl,$(ECO_STAGE_DIR)/8_change.log) \
	  > /dev/null || { tail -30 $(ECO_STAGE_DIR)/8_change.log; false; }
	@grep "^change:" $(ECO_STAGE_DIR)/8_change.log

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
	    CHANGE_CELLS='$(if $(filter new,$(ECO_CELLS)),eco_resumed_*,spare_iterator_[0-9]_0_*)' CHANGE_NETS="$$nets" \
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
	  $(if $(filter new,$(ECO_CELLS)),--added 'eco_resumed_*' --fill 'FILLER_*' --neighbours)

# With no cell allowed in, the new cells and the moved neighbours must fail
eco-rerouted-bad: $(ECO_FINAL)
	@if python3 eco/rerouted.py $(ECO_REROUTED_ARGS) --report $(ECO_DIR)/rerouted_bad.rpt; then \
	  echo "eco-rerouted-bad: the ECO passed as a metal-only change"; exit 1; \
	fi; \
	grep -q "^FAIL rerouted: " $(ECO_DIR)/rerouted_bad.rpt || { echo "eco-rerouted-bad: no verdict"; exit 1; }; \
	echo "eco-rerouted-bad: refused as expected"

# Layers of the GDS that the ECO changed, which a respin recuts
eco-masks: $(ECO_FINAL_GDS)
	$(MAKE) gds-layers GDS_LAYERS_B=$(ECO_FINAL_GDS) \
	  $(if $(filter new,$(ECO_CELLS)),GDS_LAYERS_ADDED='eco_resumed_*' GDS_LAYERS_FILL='FILLER_*')

eco-checks: eco-compare eco-cones eco-equivalence eco-rerouted eco-rerouted-bad eco-masks gds-layers-bad \
            $(ECO_CHANGE_REPORT)

eco-route: $(ECO_FINAL)

eco: $(ECO_NETLIST) $(ECO_FINAL_GDS) $(ECO_STAGE_DIR)/9_final.timing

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
