# -----------------------------------------------------------------------------
# Makefile : synthesis and layout of rndv_engine
# -----------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := all

include flow/settings.mk
include tools/tools.mk
include scripts/checks.mk

export NUM_CORES ?= 4

# Design description of each configuration
DESIGN_FILE_1g0     = design.json
DESIGN_FILE_1g1     = design_1g1.json
DESIGN_FILE_compact = design.json
DESIGN_FILE         = $(DESIGN_FILE_$(GRADE))

# Each configuration builds in a folder of its own
BUILD            ?= $(if $(filter 1g0,$(GRADE)),build,build/$(GRADE))
BUILD_PATH        = $(abspath $(BUILD))
SYNTH_DIR         = $(BUILD_PATH)/synth
PLACE_DIR         = $(BUILD_PATH)/place
STAMPS            = $(BUILD_PATH)/stamps
EQUIV_DIR         = $(or $(realpath $(BUILD)),$(BUILD_PATH))/equivalence
EARLY_DIR         = $(BUILD_PATH)/early
PICTURE          ?= runs/placement.png
SIGNOFF_CONFIG_1g0 = signoff/rndv_engine.toml
SIGNOFF_CONFIG_1g1 = signoff/rndv_engine-1g1.toml
SIGNOFF_CONFIG_compact = signoff/rndv_engine-compact.toml
SIGNOFF_CONFIG   ?= $(SIGNOFF_CONFIG_$(GRADE))

export FLOW_DIR   = $(CURDIR)/flow
export STAGE_DIR  = $(BUILD_PATH)/layout
export NETLIST    = $(SYNTH_DIR)/$(DESIGN_TOP).v
export FLOW_SDC   = $(CURDIR)/constraints/func.sdc

# Sources in the order of the design description
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES        := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
endif
export RTL_FILES

FLOORPLAN        = $(STAGE_DIR)/1_floorplan.odb
POWER_GRID       = $(STAGE_DIR)/2_power_grid.odb
SCAN_SWAP        = $(STAGE_DIR)/3_scan_swap.odb
GLOBAL_PLACE     = $(STAGE_DIR)/4_global_place.odb
SPARES           = $(STAGE_DIR)/4_spares.odb
DETAIL_PLACE     = $(STAGE_DIR)/5_detail_place.odb
PLACED_DEF       = $(PLACE_DIR)/$(DESIGN_TOP).def
MODES            = func shift

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place ci-flow equivalence early check-floorplan \
        check-floorplan-bad picture clean FORCE
.PHONY: gds route handoff signoff

all: place equivalence

# =============================================================================
# Content stamps
# =============================================================================

# A stamp holds the hash of its inputs' content and of the settings given, and
# is rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

FORCE:

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl constraints/func.sdc

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(CORE_PERIOD_PS) $(NUM_ITERATORS) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) \
	  $(SLVT_MAX_PCT) $(RTL_FILES),$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc \
	  $(run_synthesis) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; false; }
	@cat $(SYNTH_DIR)/counts.rpt

synth: $(NETLIST)

# =============================================================================
# Layout stages
# =============================================================================

# stage name, script, input, files and settings that the stage reads
define layout_stage
$(STAMPS)/$(1): $(3) $(4) flow/open.tcl constraints/func.sdc FORCE
	$$(call content_stamp,$$(CORE_PERIOD_PS) $(5) $$(SLOW_LIBS) $$(MACRO_LIBS),$(3) $(4) flow/open.tcl constraints/func.sdc)

$(STAGE_DIR)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(STAGE_DIR)
	cd $(STAGE_DIR) && STAGE_IN=$(3) timeout 3600 $$(call run_layout,$(FLOW_DIR)/$(2),$(STAGE_DIR)/$(1).log) \
	  > /dev/null || { tail -30 $(STAGE_DIR)/$(1).log; false; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan.tcl,$(NETLIST),\
  flow/floorplan.tcl flow/pins.tcl flow/macros.tcl,\
  $(DIE_AREA) $(CORE_AREA) $(UTILIZATION_LIMIT) $(WEST_BAND) $(TABLE_CHANNEL) \
  $(MACRO_HALO) $(NARROW_CHANNEL) $(TAP_DISTANCE) $(WEST_PIN_PITCH) $(WEST_PIN_LAYERS) \
  $(WEST_BUS_GAP) $(EAST_PIN_PITCH) $(EAST_PIN_LAYERS) $(CLOCK_PIN_GAP)))

$(eval $(call layout_stage,2_power_grid,power_grid.tcl,$(FLOORPLAN),\
  flow/power_grid.tcl,$(GRID_PIN_LAYER) $(MACRO_GRID_HALO)))

$(eval $(call layout_stage,3_scan_swap,scan_swap.tcl,$(POWER_GRID),\
  flow/scan_swap.tcl $(NETLIST),$(SCAN_SKIP)))

$(eval $(call layout_stage,4_global_place,global_place.tcl,$(SCAN_SWAP),\
  flow/global_place.tcl flow/scan_stitch.tcl,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(SCAN_CHAINS) \
  $(SCAN_GROUP_SIZE) $(SCAN_BUFFER)))

# Spare cells go in after global placement, where the clock regions' flops
# have their places, and ahead of legalization
$(eval $(call layout_stage,4_spares,spares.tcl,$(GLOBAL_PLACE),\
  flow/spares.tcl,$(SPARE_CELLS) $(SPARE_TIE) $(SPARE_CONTROL_BITS) $(SPARE_REACH)))

$(eval $(call layout_stage,5_detail_place,detail_place.tcl,$(SPARES),\
  flow/detail_place.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)))

$(eval $(call layout_stage,6_cts,cts.tcl,$(DETAIL_PLACE),\
  flow/cts.tcl flow/scenes.tcl flow/port_buffers.tcl constraints/shift.sdc,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CORNERS) $(FAST_LIBS) $(TIMED_MODES) \
  $(MIN_CLOCK_LAYER) $(RCX_RULES) $(CTS_TRUNK_LAYERS) $(CTS_MAX_SKEW) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) \
  $(CTS_MUX_CELL) $(CTS_GATE_CELL) $(CTS_MEMORY_LEAD) $(CTS_MEMORY_GATE_CELL) \
  $(CTS_DELAY_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN)))

# Insertion delay and skew for each gate and corner, and slack for each mode
$(STAGE_DIR)/6_cts.clock.rpt: $(STAGE_DIR)/6_cts.odb flow/report_clock.tcl flow/scenes.tcl
	cd $(STAGE_DIR) && STAGE_IN=$< REPORT_FILE=$@ \
	  timeout 1800 $(call run_layout,$(FLOW_DIR)/report_clock.tcl,$(STAGE_DIR)/6_cts.clock.log) \
	  > /dev/null || { tail -30 $(STAGE_DIR)/6_cts.clock.log; false; }
	@cat $@

.PHONY: cts
cts: $(STAGE_DIR)/6_cts.clock.rpt

# Each stage also writes its DEF, and the placement stages a netlist
$(STAGE_DIR)/%.def $(STAGE_DIR)/%.v: $(STAGE_DIR)/%.odb ;

# Slow-corner timing of a stage in each mode. An unconstrained endpoint, an
# unclocked register or a constraint that matches nothing fails the stage.
TIMING_INPUTS = flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc

$(STAMPS)/%.timing: $(STAGE_DIR)/%.odb $(TIMING_INPUTS) FORCE
	$(call content_stamp,$(CORE_PERIOD_PS) $(MODES),$(STAGE_DIR)/$*.odb $(TIMING_INPUTS))

$(STAGE_DIR)/%.func.rpt $(STAGE_DIR)/%.shift.rpt: $(STAMPS)/%.timing
	@for mode in $(MODES); do \
	  cd $(STAGE_DIR) && MODE=$$mode FLOW_SDC=$(CURDIR)/constraints/$$mode.sdc STAGE_IN=$(STAGE_DIR)/$*.odb \
	    REPORT_FILE=$(STAGE_DIR)/$*.$$mode.rpt \
	    timeout 1800 $(call run_layout,$(FLOW_DIR)/report_timing.tcl,$(STAGE_DIR)/$*.$$mode.log) \
	    > /dev/null || { tail -30 $(STAGE_DIR)/$*.$$mode.log; exit 1; }; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $(STAGE_DIR)/$*.$$mode.log; then \
	    echo "$* $$mode: a constraint matches nothing"; exit 1; fi; \
	  grep -E "^(worst slack|tns)" $(STAGE_DIR)/$*.$$mode.rpt | sed "s/^/$* $$mode: /"; \
	done

floorplan: $(POWER_GRID)

ci-flow: $(STAGE_DIR)/4_global_place.func.rpt

$(PLACED_DEF): $(DETAIL_PLACE)
	@mkdir -p $(PLACE_DIR)
	cp $(STAGE_DIR)/5_detail_place.def $@
	cp $(STAGE_DIR)/5_detail_place.odb $(PLACE_DIR)/$(DESIGN_TOP).odb

place: $(PLACED_DEF) $(STAGE_DIR)/5_detail_place.func.rpt $(PICTURE)
	python3 scripts/check_floorplan.py $(PLACED_CHECK) --legal --def $(PLACED_DEF)

# =============================================================================
# Routing, final database and GDS
# =============================================================================

CLOCK_TREE       = $(STAGE_DIR)/6_cts.odb
GLOBAL_ROUTE     = $(STAGE_DIR)/7_global_route.odb
DETAIL_ROUTE     = $(STAGE_DIR)/8_detail_route.odb
ECO              = $(STAGE_DIR)/8_eco.odb
FINAL            = $(STAGE_DIR)/9_final.odb
FINAL_DEF        = $(STAGE_DIR)/9_final.def
FINAL_SPEF       = $(STAGE_DIR)/9_final.spef
FINAL_GDS        = $(STAGE_DIR)/9_final.gds
PYTHON_EXE      ?= /opt/eda/bin/python3

$(eval $(call layout_stage,7_global_route,global_route.tcl,$(CLOCK_TREE),\
  flow/global_route.tcl flow/scenes.tcl flow/port_buffers.tcl constraints/shift.sdc,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_LAYER_ADJUSTMENT) \
  $(TIMED_MODES) $(CORNERS) $(FAST_LIBS) $(SETUP_MARGIN) $(HOLD_MARGIN)))

$(eval $(call layout_stage,8_detail_route,detail_route.tcl,$(GLOBAL_ROUTE),\
  flow/detail_route.tcl,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_ITERATIONS) \
  $(ANTENNA_ROUNDS) $(FILL_CELLS)))

# Timing repair on the extracted routed layout, which passes the layout on
# unchanged when there is nothing to repair
$(eval $(call layout_stage,8_eco,eco.tcl,$(DETAIL_ROUTE),\
  flow/eco.tcl flow/scenes.tcl flow/port_buffers.tcl constraints/shift.sdc,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(TIMED_MODES) $(CORNERS) \
  $(FAST_LIBS) $(RCX_RULES) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ROUTE_ITERATIONS) \
  $(ANTENNA_ROUNDS) $(FILL_CELLS)))

$(eval $(call layout_stage,9_final,final.tcl,$(ECO),flow/final.tcl,$(RCX_RULES)))

$(FINAL_SPEF): $(FINAL) ;

# Kit cells come from their GDS, and the SRAMs, which have none, stay black boxes
GDS_LEFS         = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CELL_GDS         = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL_GDS): $(FINAL) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --top $(DESIGN_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cells $(gds)) --black-box 'fakeram.*' --out $@ \
	  > $(STAGE_DIR)/9_gds.log 2>&1 || { tail -20 $(STAGE_DIR)/9_gds.log; false; }

gds: $(FINAL_GDS)

# Timing of each mode at each corner, on global-route estimates and on the
# extracted final layout
ROUTED_TIMING    = $(STAGE_DIR)/7_global_route.timing $(STAGE_DIR)/9_final.timing
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
route_parasitics = $(if $(filter 9_final,$(1)),$(FINAL_SPEF),global_route)

$(STAGE_DIR)/%.timing: $(STAGE_DIR)/%.odb flow/route_timing.tcl constraints/func.sdc constraints/shift.sdc
	@rm -f $@.next
	@libs_slow="$(CORNER_LIBS_slow)"; libs_fast="$(CORNER_LIBS_fast)"; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  eval "corner_libs=\$$libs_$$corner"; \
	  cd $(STAGE_DIR) && FLOW_SDC=$(CURDIR)/constraints/$$mode.sdc STAGE_IN=$< \
	    CORNER_LIBS="$$corner_libs" PARASITICS=$(call route_parasitics,$*) \
	    REPORT_FILE=$(STAGE_DIR)/$*.$$mode.$$corner.rpt \
	    timeout 1800 $(call run_layout,$(FLOW_DIR)/route_timing.tcl,$(STAGE_DIR)/$*.$$mode.$$corner.log) \
	    > /dev/null || { tail -30 $(STAGE_DIR)/$*.$$mode.$$corner.log; exit 1; }; \
	  grep -E "^(worst slack|tns)" $(STAGE_DIR)/$*.$$mode.$$corner.rpt | sed "s/^/$* $$mode $$corner: /" >> $@.next; \
	done; done
	@mv $@.next $@
	@cat $@

route: $(FINAL_GDS) $(ROUTED_TIMING)

# =============================================================================
# Hand-off views
# =============================================================================

# The views of each configuration go in a folder named for it
HANDOFF_DIR     ?= $(BUILD_PATH)/handoff_$(GRADE)
HANDOFF_LAYOUT  ?= $(FINAL)
HANDOFF_SPEF     = $(HANDOFF_LAYOUT:.odb=.spef)
HANDOFF_VIEWS    = $(foreach mode,$(MODES),$(addprefix $(mode)_,$(CORNERS)))
HANDOFF_SDCS     = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(view).sdc)
HANDOFF_LIBS     = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(view).lib)
view_mode        = $(word 1,$(subst _, ,$(1)))
view_corner      = $(word 2,$(subst _, ,$(1)))

# Stand-alone constraints of each mode and corner, with the port budgets
# written as numbers after the tree
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	cd $(@D) && MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	  MODE_SDC=$(CURDIR)/constraints/$(call view_mode,$*).sdc CORNER_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" \
	  STAGE_IN=$(HANDOFF_LAYOUT) SPEF_FILE=$(HANDOFF_SPEF) HANDOFF_SDC=$@ \
	  timeout 1800 $(call run_layout,$(FLOW_DIR)/handoff_sdc.tcl,$(@D)/handoff_sdc_$*.log) \
	  > /dev/null || { tail -30 $(@D)/handoff_sdc_$*.log; false; }

# One timing model a mode and corner. Its constraints drop the input drivers,
# which would be counted into every arc of the model. A second session then
# sets each input's setup arcs against the block's own timing in the first.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc flow/abstract.tcl \
                                    flow/model_slacks.tcl flow/model_calibrate.tcl
	grep -v "^set_driving_cell" $< > $(@D)/abstract_$*.sdc
	cd $(@D) && MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	  CORNER_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" STAGE_IN=$(HANDOFF_LAYOUT) \
	  ABSTRACT_SDC=$(@D)/abstract_$*.sdc SPEF_FILE=$(HANDOFF_SPEF) MODEL_FILE=$@ \
	  FLAT_SLACKS=$(@D)/abstract_$*.slacks \
	  $(if $(filter func_slow,$*),LEF_FILE=$(@D)/$(DESIGN_TOP).lef) \
	  timeout 1800 $(call run_layout,$(FLOW_DIR)/abstract.tcl,$(@D)/abstract_$*.log) \
	  > /dev/null || { tail -30 $(@D)/abstract_$*.log; false; }
	cd $(@D) && CORNER_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" \
	  ABSTRACT_SDC=$(@D)/abstract_$*.sdc MODEL_FILE=$@ FLAT_SLACKS=$(@D)/abstract_$*.slacks \
	  WRAPPER_FILE=$(@D)/abstract_$*.wrapper.v \
	  timeout 1800 $(call run_layout,$(FLOW_DIR)/model_calibrate.tcl,$(@D)/calibrate_$*.log) \
	  > /dev/null || { tail -30 $(@D)/calibrate_$*.log; false; }
	grep "^model calibration" $(@D)/calibrate_$*.log

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(HANDOFF_DIR)/$(DESIGN_TOP)_func_slow.lib ;

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_SDCS) $(HANDOFF_LIBS)

# Insertion delay and skew of the final layout for each region and gate, in
# every mode at every corner. The sessions append to one report, which is
# committed, so it names its inputs by their path from the repository's root.
repository_path  = $(patsubst $(CURDIR)/%,%,$(1))
CLOCK_REPORT     = $(HANDOFF_LAYOUT:.odb=.clock_regions.rpt)

$(CLOCK_REPORT): $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) flow/report_clock_regions.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	@rm -f $@.next
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	  MODE=$(mode) CORNER=$(corner) FLOW_SDC=constraints/$(mode).sdc \
	    CORNER_LIBS="$(CORNER_LIBS_$(corner))" STAGE_IN=$(call repository_path,$(HANDOFF_LAYOUT)) \
	    SPEF_FILE=$(call repository_path,$(HANDOFF_SPEF)) REPORT_FILE=$@.next \
	    INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) timeout 1800 \
	    $(call run_layout,$(FLOW_DIR)/report_clock_regions.tcl,$(@D)/9_final.clock_regions.$(mode).$(corner).log) \
	    > /dev/null || { tail -30 $(@D)/9_final.clock_regions.$(mode).$(corner).log; exit 1; };))
	@mv $@.next $@
	@grep "^Summary" $@

.PHONY: clock-report
clock-report: $(CLOCK_REPORT)

handoff: $(HANDOFF_LAYOUT:.odb=.gds) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(CLOCK_REPORT)
	cp $(HANDOFF_LAYOUT:.odb=.gds) $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(HANDOFF_LAYOUT:.odb=.v) $(HANDOFF_DIR)/$(DESIGN_TOP).v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(DESIGN_TOP).spef
	for mode in $(MODES); do \
	  sed 's/\$$::env(CORE_PERIOD_PS)/$(CORE_PERIOD_PS)/' constraints/$$mode.sdc > $(HANDOFF_DIR)/$$mode.sdc; \
	  ! grep -n 'env(' $(HANDOFF_DIR)/$$mode.sdc || exit 1; \
	done
	cp $(CLOCK_REPORT) $(HANDOFF_DIR)/$(DESIGN_TOP).clock_regions.rpt

# =============================================================================
# Sign-off
# =============================================================================

# Every stage and hand-off view of each configuration is built again from a
# clean tree. Each sign-off run takes the release bars, so no item may be
# pending, and the sign-off runs and the own checks of every configuration
# all run, any of them failing the target. A run spends most of its time in
# two single-threaded exception audits, and SIGNOFF_PARALLEL runs may go side
# by side. On a machine of 47 GB three side by side ran out of memory and the
# kernel ended one run, and two reached 42 GB, so the runs go one at a time.
SIGNOFF_CORES    ?= 8
SIGNOFF_PARALLEL ?= 1
SIGNOFF_DIR      = $(BUILD_PATH)/signoff
SIGNOFF_LOGS     = $(abspath build)/signoff_logs
GRADES           = 1g0 1g1 compact

# The configurations build side by side, each in its own folder with
# NUM_CORES threads
.PHONY: $(addprefix signoff-build-,$(GRADES))
$(addprefix signoff-build-,$(GRADES)): signoff-build-%:
	$(MAKE) -j1 clean GRADE=$* && $(MAKE) -j1 route handoff GRADE=$*

signoff:
	$(MAKE) -j $(words $(GRADES) proofs) $(addprefix signoff-build-,$(GRADES)) signoff-proofs
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-grade-,$(GRADES)) || status=1; \
	$(foreach grade,$(GRADES),cat $(SIGNOFF_LOGS)/$(grade).log;) \
	$(MAKE) signoff-proof-verdicts || status=1; \
	exit $$status

# One configuration's sign-off run and own checks, into a log of its own
.PHONY: $(addprefix signoff-grade-,$(GRADES))
$(addprefix signoff-grade-,$(GRADES)): signoff-grade-%:
	@status=0; \
	 $(MAKE) --no-print-directory signoff-run GRADE=$* > $(SIGNOFF_LOGS)/$*.log 2>&1 || status=1; \
	 $(MAKE) --no-print-directory signoff-own-checks GRADE=$* >> $(SIGNOFF_LOGS)/$*.log 2>&1 || status=1; \
	 echo "signoff-grade-$*: status $$status" >> $(SIGNOFF_LOGS)/$*.log; \
	 exit $$status

# The accept proof and its faulty units take about 17 minutes side by side,
# too long for CI, so they run beside the builds. Their verdicts are read
# after the sign-off runs, so that a failed proof stops no other check.
SIGNOFF_PROOFS  = completion-accept-proof completion-accept-proof-bad
PROOF_RESULTS   = $(BUILD_PATH)/signoff_proofs

.PHONY: signoff-proofs signoff-proof-verdicts
signoff-proofs:
	@rm -rf $(PROOF_RESULTS) && mkdir -p $(PROOF_RESULTS)
	@for proof in $(SIGNOFF_PROOFS); do \
	   ( $(MAKE) --no-print-directory $$proof > $(PROOF_RESULTS)/$$proof.log 2>&1; \
	     echo $$? > $(PROOF_RESULTS)/$$proof.status ) & \
	 done; \
	 wait

signoff-proof-verdicts:
	@status=0; \
	 for proof in $(SIGNOFF_PROOFS); do \
	   grep -E "^$$proof: " $(PROOF_RESULTS)/$$proof.log 2> /dev/null; \
	   code=$$(cat $(PROOF_RESULTS)/$$proof.status 2> /dev/null); \
	   if [ "$$code" != 0 ]; then \
	     echo "signoff: $$proof ended with status $${code:-unknown}, see $(PROOF_RESULTS)/$$proof.log"; status=1; \
	   fi; \
	 done; \
	 exit $$status

# One configuration's sign-off run, and its own checks on the final layout
.PHONY: signoff-run signoff-own-checks
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_DIR)

signoff-own-checks:
	$(MAKE) own-checks CHECK_DATABASE=$(FINAL) CHECK_SPEF=$(FINAL_SPEF)

# =============================================================================
# Picture
# =============================================================================

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(STAGE_DIR)/placement.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > $(STAGE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/picture.log; false; }
	convert $(STAGE_DIR)/placement.png -resize 60% -colors 8 -define png:compression-level=9 $@

# The routed layout, for the README
LAYOUT_PICTURE ?= runs/layout.png

$(LAYOUT_PICTURE): $(FINAL) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(STAGE_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > $(STAGE_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/layout_picture.log; false; }
	convert $(STAGE_DIR)/layout.png -resize 60% -colors 16 -define png:compression-level=9 $@

picture: $(PICTURE) $(LAYOUT_PICTURE)

# =============================================================================
# Floorplan check
# =============================================================================

CHECK_LEFS = $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
CHECK_ARGS = $(CHECK_LEFS) --aspect-ratio $(ASPECT_RATIO) --halo $(MACRO_HALO) \
             --narrow-channel $(NARROW_CHANNEL) --max-routing-layer $(MAX_ROUTING_LAYER) \
             --west-layers "$(WEST_PIN_LAYERS)" --west-pitch $(WEST_PIN_PITCH) \
             --utilization-tolerance $(UTILIZATION_TOLERANCE) \
             $(if $(MAX_DIE_AREA),--max-die-area $(MAX_DIE_AREA))
PLACED_CHECK = $(CHECK_ARGS) --utilization $(CORE_UTILIZATION) --scan-chains $(SCAN_CHAINS) \
               --synth-counts $(SYNTH_DIR)/counts.rpt

# The check of the last CI stage
check-floorplan: $(STAGE_DIR)/4_global_place.func.rpt
	python3 scripts/check_floorplan.py $(PLACED_CHECK) --def $(STAGE_DIR)/4_global_place.def

# A small layout with known faults must be refused
BAD_CASE = tests/cases/bad_floorplan
check-floorplan-bad:
	@mkdir -p $(BUILD_PATH)
	@if python3 scripts/check_floorplan.py $(CHECK_ARGS) --utilization $(CORE_UTILIZATION) \
	      --scan-chains 2 --legal --def $(BAD_CASE).def > $(BUILD_PATH)/bad_floorplan.txt 2>&1; then \
	  cat $(BUILD_PATH)/bad_floorplan.txt; echo "check-floorplan-bad: the faulty case passed"; false; \
	else \
	  grep FAIL $(BUILD_PATH)/bad_floorplan.txt; echo "check-floorplan-bad: faults detected as expected"; \
	fi

# The compact derivative's check must refuse the 1.0 GHz grade's placement of
# the same netlist in the release outline, on its starting utilization and
# its die area
COMPACT_BAD_BUILD = build
COMPACT_BAD_DIR   = $(abspath $(COMPACT_BAD_BUILD))

.PHONY: check-floorplan-compact-bad
check-floorplan-compact-bad:
	@test "$(GRADE)" = compact || { echo "check-floorplan-compact-bad: run with GRADE=compact"; exit 1; }
	@test -f $(COMPACT_BAD_DIR)/layout/4_global_place.def -a -f $(COMPACT_BAD_DIR)/synth/counts.rpt \
	  || { echo "check-floorplan-compact-bad: no placement in $(COMPACT_BAD_BUILD), make ci-flow builds it"; exit 1; }
	@mkdir -p $(BUILD_PATH)
	@if python3 scripts/check_floorplan.py $(CHECK_ARGS) --utilization $(CORE_UTILIZATION) \
	      --scan-chains $(SCAN_CHAINS) --synth-counts $(COMPACT_BAD_DIR)/synth/counts.rpt \
	      --def $(COMPACT_BAD_DIR)/layout/4_global_place.def > $(BUILD_PATH)/compact_bad_floorplan.txt 2>&1; then \
	  cat $(BUILD_PATH)/compact_bad_floorplan.txt; echo "check-floorplan-compact-bad: the release outline passed"; false; \
	fi; \
	for check in utilization die_area; do \
	  grep -E "^FAIL +$$check " $(BUILD_PATH)/compact_bad_floorplan.txt \
	    || { echo "check-floorplan-compact-bad: $$check was not refused"; exit 1; }; \
	done; \
	echo "check-floorplan-compact-bad: refused as expected"

# =============================================================================
# Equivalence
# =============================================================================

# Two proofs with the scan outputs off and scan_en held low: the RTL against
# the synthesized netlist, guided by the synthesis stages, then that netlist
# against the netlist of the last CI stage. Where the reference holds an x
# (an index past the end of an array), the netlist may take any value there.
EQUIV_NETLIST = $(STAGE_DIR)/4_global_place.v
EQUIV_JOBS    = rtl layout

$(STAMPS)/reference: $(RTL_FILES) FORCE
	$(call content_stamp,$(NUM_ITERATORS) $(RTL_FILES),$(RTL_FILES))

$(EQUIV_DIR)/reference.v: $(STAMPS)/reference tools/tools.mk
	@mkdir -p $(@D)
	$(call run_reference,$@) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; false; }

$(EQUIV_DIR)/%/job.yaml: $(EQUIV_DIR)/reference.v $(NETLIST) $(EQUIV_NETLIST) $(EQUIV_TEMPLATE) \
                         tools/equiv_netlist.py tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(EQUIV_DIR)/reference.v $(@D)/in/
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	python3 tools/equiv_netlist.py $(DESIGN_TOP) $(NETLIST) $(@D)/in/synth.v
	python3 tools/equiv_netlist.py $(DESIGN_TOP) $(EQUIV_NETLIST) $(@D)/in/layout.v
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),"$(lib)",)|' \
	    -e 's|,]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	    -e "s|@GOLDEN_X@|$(call golden_x_setting,$(EQUIV_DIR)/reference.v.findings)|" \
	    $(subst %,$*,$(EQUIV_TEMPLATE)) > $@

$(EQUIV_DIR)/%/pass: $(EQUIV_DIR)/%/job.yaml
	rm -f $@
	$(call run_equivalence,$(@D)) > $(@D)/run.log 2>&1 || { tail -30 $(@D)/run.log; false; }
	$(call equivalence_verdict,$(@D)/run.log,$*)
	touch $@

equivalence: $(foreach job,$(EQUIV_JOBS),$(EQUIV_DIR)/$(job)/pass)

# The gated RTL against the RTL of release 1.1, with the clock gates taken as
# enables and the test enable held low. The base is the commit that folded
# the release 1.1 ECO into rtl/, and the candidate the commit of the gated RTL
# before the reply path change of S7 (rtl/ of the working tree when
# GATING_RTL is empty). The whole block does not settle in the time given
# (gating-equivalence-top), so each unit that release 1.2 changed is proved
# on its own. A base unit gets the candidate's test_enable port, and an output
# that only the candidate has is taken off its netlist. The units keep release
# 1.1's SRAM wrappers with the port added, since a macro is compared at its
# pins, where a gated clock differs from a free one. The two wrappers with a
# memory gate are compared alone (gating-equivalence-memories), with the
# macro's simulation model as logic, whose read data after an edge without a
# read is x.
GATING_BASE      ?= 710798f
GATING_RTL       ?= 09a9658
GATING_PATCH     ?=
GATING_DIR       ?= $(EQUIV_DIR)/gating
GATING_UNITS      = message_control layout_iterator descriptor_fetch request_generator tag_table flow_control
GATING_MEMORIES   = sram_256x64 sram_256x128
GATING_ONLY_message_control = grant_soon

gating_memory    = $(filter $(GATING_MEMORIES),$(1))
gating_libs      = $(if $(call gating_memory,$(1)),$(SLOW_LIBS),$(SLOW_LIBS) $(MACRO_LIBS))
gating_files     = $(if $(call gating_memory,$(1)),$(CURDIR)/sim/$(subst sram_,fakeram_,$(1)).v \
                     $(2)/rtl/clock_gate.sv $(2)/rtl/$(1).sv,$(addprefix $(2)/,$(RTL_FILES)))
gating_candidate = $(GATING_DIR)/$(if $(call gating_memory,$(1)),candidate,units)

.PHONY: gating-equivalence gating-equivalence-memories gating-equivalence-top gating-equivalence-bad
$(GATING_DIR)/trees: scripts/port_like.py FORCE
	rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)/base $(GATING_DIR)/candidate
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_DIR)/base
	$(if $(GATING_RTL),git archive $(GATING_RTL) rtl | tar -x -C $(GATING_DIR)/candidate,cp -r rtl $(GATING_DIR)/candidate/)
	$(if $(GATING_PATCH),patch -s -d $(GATING_DIR)/candidate -p1 < $(GATING_PATCH))
	cp -r $(GATING_DIR)/base $(GATING_DIR)/ported
	cp -r $(GATING_DIR)/candidate $(GATING_DIR)/units
	@for unit in $(GATING_UNITS) $(GATING_MEMORIES); do \
	  python3 scripts/port_like.py $(GATING_DIR)/ported/rtl/$$unit.sv $(GATING_DIR)/candidate/rtl/$$unit.sv \
	    test_enable || exit 1; \
	done
	cp $(foreach memory,$(GATING_MEMORIES),$(GATING_DIR)/ported/rtl/$(memory).sv) $(GATING_DIR)/units/rtl/
	touch $@

$(GATING_DIR)/%/verdict: $(GATING_DIR)/trees $(UNIT_TEMPLATE) tools/equiv_netlist.py tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call run_unit_reference,$*,$(@D)/in/reference.v,$(call gating_libs,$*),\
	  $(call gating_files,$*,$(GATING_DIR)/ported)) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; false; }
	$(call run_unit_synthesis,$*,$(@D)/netlist.v,$(call gating_libs,$*),\
	  $(call gating_files,$*,$(call gating_candidate,$*))) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	$(if $(GATING_ONLY_$*),python3 tools/equiv_netlist.py $* $(@D)/netlist.v $(@D)/in/unit.v $(GATING_ONLY_$*),\
	  cp $(@D)/netlist.v $(@D)/in/unit.v)
	sed -e 's|@TOP@|$*|g' -e 's|@LIBS@|$(foreach lib,$(call gating_libs,$*),"$(lib)",)|' \
	    -e 's|,]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	    -e "s|@GOLDEN_X@|$(call golden_x_setting,$(@D)/in/reference.v.findings)|" $(UNIT_TEMPLATE) > $(@D)/job.yaml
	$(call run_equivalence,$(@D)) > $(@D)/run.log 2>&1 || { $(call equivalence_verdict,$(@D)/run.log,$*); false; }
	$(call equivalence_verdict,$(@D)/run.log,$*) | tee $@

gating-equivalence: $(foreach unit,$(GATING_UNITS),$(GATING_DIR)/$(unit)/verdict)

# The memory wrappers end inconclusive, so the testbench stands in for them
gating-equivalence-memories: $(foreach memory,$(GATING_MEMORIES),$(GATING_DIR)/$(memory)/verdict)

# Each faulty candidate must be refused with a difference: a tag map gate
# that misses the release, and a take stage gate that misses the step
GATING_BAD_DIR   = $(EQUIV_DIR)/gating_bad
GATING_BAD_CASES = tag_table request_generator

gating-equivalence-bad:
	@mkdir -p $(GATING_BAD_DIR)
	@for unit in $(GATING_BAD_CASES); do \
	  if $(MAKE) --no-print-directory $(GATING_BAD_DIR)/$$unit/$$unit/verdict GATING_DIR=$(GATING_BAD_DIR)/$$unit \
	       GATING_PATCH=tests/cases/gating/$$unit.patch > $(GATING_BAD_DIR)/$$unit.out 2>&1; then \
	    echo "gating-equivalence-bad: the faulty $$unit passed"; exit 1; \
	  fi; \
	  grep -q "^$$unit Verdict: NOT-EQUIVALENT" $(GATING_BAD_DIR)/$$unit.out \
	    || { tail -5 $(GATING_BAD_DIR)/$$unit.out; echo "gating-equivalence-bad: $$unit gave no difference"; exit 1; }; \
	  grep "^$$unit Verdict" $(GATING_BAD_DIR)/$$unit.out; \
	done
	@echo "gating-equivalence-bad: every faulty unit was refused"

# The whole block in one job, which ended inconclusive
GATING_TOP_DIR      = $(EQUIV_DIR)/gating_top
GATING_WRAPPERS     = rtl/sram_256x64.sv rtl/sram_256x128.sv
GATING_TOP_NETLIST  = $(GATING_TOP_DIR)/build/synth/$(DESIGN_TOP).v

$(GATING_TOP_DIR)/reference.v: tools/tools.mk FORCE
	rm -rf $(GATING_TOP_DIR) && mkdir -p $(GATING_TOP_DIR)/base $(GATING_TOP_DIR)/candidate
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_TOP_DIR)/base
	$(if $(GATING_RTL),git archive $(GATING_RTL) rtl | tar -x -C $(GATING_TOP_DIR)/candidate,cp -r rtl $(GATING_TOP_DIR)/candidate/)
	@for file in $(GATING_WRAPPERS); do \
	  sed '/^  input  logic            clk,$$/a\  input  logic            test_enable,' $(GATING_TOP_DIR)/base/$$file \
	    > $(GATING_TOP_DIR)/candidate/$$file; \
	  test "$$(grep -c test_enable $(GATING_TOP_DIR)/candidate/$$file)" = 1 || { echo "gating: no port added to $$file"; exit 1; }; \
	done
	$(call run_reference,$@,$(addprefix $(GATING_TOP_DIR)/base/,$(RTL_FILES))) > $(GATING_TOP_DIR)/reference.log 2>&1 \
	  || { tail -20 $(GATING_TOP_DIR)/reference.log; false; }

$(GATING_TOP_NETLIST): $(GATING_TOP_DIR)/reference.v
	$(MAKE) synth BUILD=$(GATING_TOP_DIR)/build RTL_FILES="$(addprefix $(GATING_TOP_DIR)/candidate/,$(RTL_FILES))" \
	  > $(GATING_TOP_DIR)/synth.log 2>&1 || { tail -20 $(GATING_TOP_DIR)/synth.log; false; }

$(GATING_TOP_DIR)/job/job.yaml: $(GATING_TOP_NETLIST) $(GATING_TEMPLATE) tools/equiv_netlist.py
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(GATING_TOP_DIR)/reference.v $(@D)/in/
	python3 tools/equiv_netlist.py $(DESIGN_TOP) $(GATING_TOP_NETLIST) $(@D)/in/synth.v
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),"$(lib)",)|' \
	    -e 's|,]|]|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	    -e "s|@GOLDEN_X@|$(call golden_x_setting,$(GATING_TOP_DIR)/reference.v.findings)|" \
	    $(GATING_TEMPLATE) > $@

gating-equivalence-top: $(GATING_TOP_DIR)/job/job.yaml
	$(call run_equivalence,$(GATING_TOP_DIR)/job) > $(GATING_TOP_DIR)/job/run.log 2>&1 \
	  || { tail -30 $(GATING_TOP_DIR)/job/run.log; false; }
	$(call equivalence_verdict,$(GATING_TOP_DIR)/job/run.log,gating)

# =============================================================================
# Early sign-off
# =============================================================================

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_DEF) --out $(EARLY_DIR)

# =============================================================================
# Continuous integration
# =============================================================================

# The function checks of sign-off, the flow through global placement with its
# timing and floorplan checks, equivalence of that netlist with the RTL, and
# the early sign-off of the placed design.
CI_SIGNOFF_DIR = $(BUILD_PATH)/signoff_ci
CI_CHECKS      = lock,design,bench,coverage,mutants

.PHONY: ci ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_SIGNOFF_DIR)

CI_CORES ?= 8

ci: tools-present ci-function ci-flow check-floorplan check-floorplan-bad equivalence early \
    ci-own-checks own-checks-bad quantum-yield quantum-yield-bad iterator-prefetch iterator-prefetch-bad \
    iterator-idle iterator-idle-release iterator-end-review iterator-end-review-release \
    iterator-idle-proof iterator-idle-proof-bad completion-bench-release defect-bench defect-bench-release \
    window-sums window-sums-bad ci-1g1 ci-compact

# The 1.1 GHz grade: the testbench and coverage at its period, and its own
# flow through placement with the early sign-off. The mutants see the same
# RTL and testbench as in the 1.0 GHz grade, so they run there only.
CI_CHECKS_1g1 = lock,design,bench,coverage

.PHONY: ci-1g1
ci-1g1:
	$(MAKE) ci-function check-floorplan early GRADE=1g1 CI_CHECKS=$(CI_CHECKS_1g1)

# The compact derivative: its own flow through placement with its floorplan
# check and the early sign-off. Its RTL and testbench are the 1.0 GHz
# grade's, so the function checks run there only.
.PHONY: ci-compact
ci-compact:
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-compact-bad early GRADE=compact

# The own checks that need no clock tree, on the stitched global placement
.PHONY: ci-own-checks
ci-own-checks: ci-flow
	$(MAKE) own-check-scan-shift own-check-reset-outputs own-check-reset-ports own-check-cell-mix \
	  CHECK_DATABASE=$(GLOBAL_PLACE) CHECK_NETLIST=$(STAGE_DIR)/4_global_place.v

# =============================================================================
# Protocol models, run outside CI
# =============================================================================

MODEL_DIR       := $(BUILD_PATH)/model
MODEL_NAMES     := reply_protocol window_pipeline
MODEL_THREADS   := 4
MODEL_TIMEOUT   := 300
MODEL_CFLAGS    := -O2 -mcx16 -std=gnu11
RUMUR           ?= rumur

MODEL_SOURCES   := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_RESULTS   := $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

.PHONY: model
model: $(MODEL_RESULTS)

# Every model carries a liveness property, so deadlock detection only looks for
# states with no rule enabled.
$(MODEL_SOURCES): $(MODEL_DIR)/%.c: protocol/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that errs, times out or does not print its verdict fails.
$(MODEL_RESULTS): $(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log > $@
	cat $@

# =============================================================================
# Clean
# =============================================================================

clean:
	rm -rf $(SYNTH_DIR) $(STAGE_DIR) $(PLACE_DIR) $(STAMPS) $(EQUIV_DIR) $(EARLY_DIR) $(HANDOFF_DIR) $(ECO_DIR)

include eco/eco.mk
include scripts/completion_bench.mk
include scripts/measure_bands.mk
include scripts/congestion_map.mk
include scripts/iterator_idle.mk
include scripts/iterator_end_review.mk
include scripts/gds_layers.mk
include scripts/rate_spread.mk
include scripts/timing_classes.mk
include formal/formal.mk
include formal/completion_accept.mk
include scripts/defect_bench.mk
include scripts/window_sums.mk

# =============================================================================
# ECO views and checks
# =============================================================================

# The hand-off views and the own checks of the ECO's layout are made by the
# release's rules, pointed at the ECO's final database
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_CHECK_ARGS  = HANDOFF_LAYOUT=$(ECO_FINAL) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                  CHECK_DATABASE=$(ECO_FINAL) CHECK_SPEF=$(ECO_FINAL_SPEF) CHECKS_DIR=$(ECO_DIR)/checks \
                  CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_SCAN_REPORT=$(RELEASE_SCAN) \
                  RESET_RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-handoff eco-own-checks
eco-handoff: $(ECO_FINAL_GDS)
	$(MAKE) handoff HANDOFF_LAYOUT=$(ECO_FINAL) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco-own-checks: $(ECO_FINAL_GDS)
	$(MAKE) own-checks $(ECO_CHECK_ARGS)

# =============================================================================
# Reply path cycles
# =============================================================================

# Every cycle of the single-section layouts of test=types is classified as a
# host write or a lost cycle with its cause
REPLY_LOSS_DIR = $(BUILD_PATH)/reply_loss

.PHONY: reply-loss
reply-loss:
	VERILATE="$(run_verilate)" python3 scripts/reply_loss.py --build-dir $(REPLY_LOSS_DIR)/release \
	  --jobs $(NUM_CORES)

# Picture of the ECO's routed layout, for the README
ECO_LAYOUT_PICTURE ?= runs/layout_eco.png

$(ECO_LAYOUT_PICTURE): $(ECO_FINAL) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(ECO_STAGE_DIR)/9_final.def PICTURE_FILE=$(ECO_STAGE_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -exit -no_init flow/picture.tcl > $(ECO_STAGE_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(ECO_STAGE_DIR)/layout_picture.log; false; }
	convert $(ECO_STAGE_DIR)/layout.png -resize 60% -colors 16 -define png:compression-level=9 $@

.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_PICTURE)

# =============================================================================
# Quantum yield of the request generator
# =============================================================================

# The unit alone on its own testbench, with the package and the clock gate
# model. QUANTUM_RTL names another copy of the unit.
QUANTUM_RTL     ?= rtl/request_generator.sv
QUANTUM_DIR     ?= $(BUILD_PATH)/quantum_yield
QUANTUM_FILES    = rtl/rndv_pkg.sv rtl/clock_gate.sv sim/ICGx2_ASAP7_75t_L.sv
QUANTUM_TIMEOUT  = 300

.PHONY: quantum-yield quantum-yield-bad
quantum-yield:
	@mkdir -p $(QUANTUM_DIR)
	@cd $(QUANTUM_DIR) && timeout $(QUANTUM_TIMEOUT) $(call run_simulation,quantum_yield_tb,\
	   $(abspath $(QUANTUM_FILES) $(QUANTUM_RTL)) $(CURDIR)/scripts/quantum_yield_tb.sv) > run.log 2>&1; \
	 $(call check_verdict,quantum_yield,$(QUANTUM_DIR)/run.log,$(QUANTUM_DIR)/verdict,$(QUANTUM_DIR)/run.log)

# The surviving mutant of sign-off, with the quantum pick stuck at 0, must
# fail on the testbench's own verdict and not because the run broke.
QUANTUM_BAD_DIR  = $(BUILD_PATH)/quantum_yield_bad
QUANTUM_MUTANT   = $(QUANTUM_BAD_DIR)/request_generator.sv

quantum-yield-bad:
	@rm -rf $(QUANTUM_BAD_DIR) && mkdir -p $(QUANTUM_BAD_DIR)
	@patch -s -o $(QUANTUM_MUTANT) rtl/request_generator.sv scripts/quantum_yield_mutant.patch
	@if $(MAKE) --no-print-directory quantum-yield QUANTUM_RTL=$(QUANTUM_MUTANT) QUANTUM_DIR=$(QUANTUM_BAD_DIR)/run \
	     > $(QUANTUM_BAD_DIR)/make.out 2>&1; then \
	   echo "quantum-yield-bad: the mutant passed"; exit 1; \
	 fi; \
	 grep -E '^FAIL quantum_yield' $(QUANTUM_BAD_DIR)/run/verdict; \
	 if ! grep -qE '^FAIL quantum_yield: [0-9]+ misses, ' $(QUANTUM_BAD_DIR)/run/verdict || \
	    grep -qE '^FAIL .*(run ended with status|no verdict)' $(QUANTUM_BAD_DIR)/make.out; then \
	   echo "quantum-yield-bad: the testbench did not reach its verdict"; exit 1; \
	 fi; \
	 echo "quantum-yield-bad: the mutant failed on the testbench's verdict"

# =============================================================================
# Carry pace and prefetch of the layout iterator
# =============================================================================

# The iterator alone against a model of the type store. ITERATOR_RTL names
# another copy of the unit.
ITERATOR_RTL     ?= rtl/layout_iterator.sv
ITERATOR_DIR     ?= $(BUILD_PATH)/iterator_prefetch
ITERATOR_FILES    = rtl/rndv_pkg.sv rtl/clock_gate.sv sim/ICGx2_ASAP7_75t_L.sv
ITERATOR_TIMEOUT  = 300

.PHONY: iterator-prefetch iterator-prefetch-bad
iterator-prefetch:
	@mkdir -p $(ITERATOR_DIR)
	@cd $(ITERATOR_DIR) && timeout $(ITERATOR_TIMEOUT) $(call run_simulation,iterator_prefetch_tb,\
	   $(abspath $(ITERATOR_FILES) $(ITERATOR_RTL)) $(CURDIR)/scripts/iterator_prefetch_tb.sv) > run.log 2>&1; \
	 $(call check_verdict,iterator_prefetch,$(ITERATOR_DIR)/run.log,$(ITERATOR_DIR)/verdict,$(ITERATOR_DIR)/run.log)

# Each mutant must fail on the testbench's own verdict: sign-off's surviving
# mutant, which asks for an outer displacement only when the level steps, a
# sweep that never folds, and a level that never asks for its next
# displacement as it takes an element.
ITERATOR_BAD_DIR  = $(BUILD_PATH)/iterator_prefetch_bad
ITERATOR_MUTANTS  = prefetch fold lead

iterator-prefetch-bad:
	@rm -rf $(ITERATOR_BAD_DIR) && mkdir -p $(ITERATOR_BAD_DIR)
	@status=0; \
	 for mutant in $(ITERATOR_MUTANTS); do \
	   dir=$(ITERATOR_BAD_DIR)/$$mutant; \
	   mkdir -p $$dir; \
	   if ! patch -s -o $$dir/layout_iterator.sv rtl/layout_iterator.sv scripts/iterator_$${mutant}_mutant.patch; then \
	     echo "iterator-prefetch-bad: the $$mutant mutant does not apply"; status=1; continue; \
	   fi; \
	   if $(MAKE) --no-print-directory iterator-prefetch ITERATOR_RTL=$$dir/layout_iterator.sv ITERATOR_DIR=$$dir/run \
	        > $$dir/make.out 2>&1; then \
	     echo "iterator-prefetch-bad: the $$mutant mutant passed"; status=1; continue; \
	   fi; \
	   grep -E '^FAIL iterator_prefetch' $$dir/run/verdict; \
	   if ! grep -qE '^FAIL iterator_prefetch: [0-9]+ misses, ' $$dir/run/verdict || \
	      grep -qE '^FAIL .*(run ended with status|no verdict)' $$dir/make.out; then \
	     echo "iterator-prefetch-bad: the testbench did not reach its verdict on the $$mutant mutant"; status=1; continue; \
	   fi; \
	   echo "iterator-prefetch-bad: the $$mutant mutant failed on the testbench's verdict"; \
	 done; \
	 exit $$status

# =============================================================================
# Power profile
# =============================================================================

# Sign-off's power of the release layout by kind, clock region, unit and
# register bank, with each bank's data changes counted on the RTL workload
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
POWER_NETLIST     ?= $(STAGE_DIR)/9_final.v
POWER_DIR          = $(BUILD_PATH)/power_profile

.PHONY: power-profile
power-profile:
	VERILATE="$(run_verilate)" python3 scripts/power_profile.py --signoff-dir $(POWER_SIGNOFF_DIR) --design $(DESIGN_FILE) \
	  --netlist $(POWER_NETLIST) --build-dir $(POWER_DIR) --jobs $(NUM_CORES) \
	  --report $(POWER_DIR)/power_profile.rpt
