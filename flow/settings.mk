# -----------------------------------------------------------------------------
# settings.mk : layout settings by stage of the flow
# -----------------------------------------------------------------------------

# =============================================================================
# Kit
# =============================================================================

export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR          = $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS     = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export MACRO_LEFS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export RC_FILE       = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

MACROS               = fakeram_256x128 fakeram_256x64 fakeram7_64x256
CELL_GROUPS          = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                       OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                       SIMPLE_%_SS_nldm_211120.lib.gz

# Slow corner; LVT first, then RVT and SLVT
export SLOW_LIBS     = $(foreach flavour,LVT RVT SLVT,\
                         $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavour),$(CELL_GROUPS))))
export MACRO_LIBS    = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

export SITE          = asap7sc7p5t
export TAP_CELL      = TAPCELL_ASAP7_75t_L

# =============================================================================
# Speed grade
# =============================================================================

# One RTL in three configurations, each with its own layout: 1g0 runs
# core_clk at 1.0 GHz and 1g1 at 1.1 GHz in the release outline, and compact
# at 1.0 GHz in the compact derivative's smaller outline. The constraints
# read the period from here.
export GRADE            ?= 1g0
CORE_PERIOD_PS_1g0       = 1000
CORE_PERIOD_PS_1g1       = 909
CORE_PERIOD_PS_compact   = 1000
export CORE_PERIOD_PS    = $(CORE_PERIOD_PS_$(GRADE))

ifeq ($(CORE_PERIOD_PS),)
$(error unknown configuration $(GRADE))
endif

# Floorplan settings of the release outline, or of the compact one
OUTLINE                  = $(if $(filter compact,$(GRADE)),compact,release)

# =============================================================================
# Synthesis
# =============================================================================

export DESIGN_TOP    = rndv_engine
export NUM_ITERATORS ?= 2
export SLVT_MAX_PCT  = 28
export SYNTH_DONT_USE = DFFHQx4_* DFFLQx4_* SDF* ICG*

# =============================================================================
# Floorplan
# =============================================================================

# Release outline of the frozen netlist at 53% starting utilization, in um.
# The boxes stay fixed, so a larger netlist is placed in the same die.
DIE_AREA_release        = 0 0 178.578 214.38
CORE_AREA_release       = 2.16 2.16 176.418 212.22

# Compact outline for a chip slot of at most 32,500 um2: a core of 715 rows
# by 2,969 sites with the same 2.16 um inset, 32,496 um2 of die
DIE_AREA_compact        = 0 0 164.646 197.37
CORE_AREA_compact       = 2.16 2.16 162.486 195.21

MAX_DIE_AREA_compact    = 32500

export DIE_AREA         = $(DIE_AREA_$(OUTLINE))
export MAX_DIE_AREA     = $(MAX_DIE_AREA_$(OUTLINE))
export CORE_AREA        = $(CORE_AREA_$(OUTLINE))
export ASPECT_RATIO     = 1.2

# Starting utilization in percent, cells of the synthesized netlist and
# macro outlines over the core: the target, the floorplan check's tolerance
# and the bound above which the floorplan stage stops. The compact outline
# gives what the same netlist takes of its smaller core.
CORE_UTILIZATION_release  = 53
CORE_UTILIZATION_compact  = 62.2
UTILIZATION_LIMIT_release = 60
UTILIZATION_LIMIT_compact = 64
export CORE_UTILIZATION      = $(CORE_UTILIZATION_$(OUTLINE))
export UTILIZATION_TOLERANCE = 1
export UTILIZATION_LIMIT     = $(UTILIZATION_LIMIT_$(OUTLINE))

# Bands from west to east, in um. The compact widths give each band the
# cell area that it held in release 1.4's routed layout at an equal share of
# the smaller core's free area, 60.9% (Plan and Specification, section 16.2).
WEST_BAND_release       = 45
TABLE_CHANNEL_release   = 24
WEST_BAND_compact       = 39.6
TABLE_CHANNEL_compact   = 19
export WEST_BAND        = $(WEST_BAND_$(OUTLINE))
export TABLE_CHANNEL    = $(TABLE_CHANNEL_$(OUTLINE))
export MACRO_HALO       = 2
export NARROW_CHANNEL   = 10

export TAP_DISTANCE     = 25

# =============================================================================
# Pins
# =============================================================================

export WEST_PIN_PITCH   = 0.1
export WEST_PIN_LAYERS  = M4 M6
export WEST_BUS_GAP     = 2.0
export EAST_PIN_PITCH   = 0.2
export EAST_PIN_LAYERS  = M4 M6
export CLOCK_PIN_GAP    = 2.0

# =============================================================================
# Power grid
# =============================================================================

export GRID_PIN_LAYER   = M9
export MACRO_GRID_HALO  = 1

# =============================================================================
# Placement
# =============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global placement density, above the compact core's minimum feasible
# density of 0.61 (Plan and Specification, section 16.2)
PLACE_DENSITY_release    = 0.62
PLACE_DENSITY_compact    = 0.70
export PLACE_DENSITY     = $(PLACE_DENSITY_$(OUTLINE))
export SCAN_CHAINS       = 16
export SCAN_GROUP_SIZE   = 24
export SCAN_BUFFER       = BUFx4_ASAP7_75t_L
export SCAN_SKIP         = sync_cell reset_sync

# Spare cells for later ECOs, MASTER:COUNT for each bank. Banks stand among
# each clock region's control flops, those of registers of at most
# SPARE_CONTROL_BITS bits, so that each such flop lies within SPARE_REACH um
# of a bank. The drives are x1 and up, since an xp33 driver lost 87 ps on a
# 7 fF branch to a spare in the ECO of release 1.3.
export SPARE_CELLS        = DFFHQNx2_ASAP7_75t_R:2 ICGx2_ASAP7_75t_R:1 NAND2x1p5_ASAP7_75t_R:2 \
                            NOR2x1p5_ASAP7_75t_R:2 INVx3_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 \
                            OAI22x1_ASAP7_75t_R:1 AO22x2_ASAP7_75t_R:1 BUFx4_ASAP7_75t_R:1
export SPARE_TIE          = TIELOx1_ASAP7_75t_R
export SPARE_CONTROL_BITS = 16
export SPARE_REACH        = 12

# =============================================================================
# Clock tree
# =============================================================================

# Both corners and both modes are timed and repaired from here on
export CORNERS          = slow fast
export FAST_LIBS        = $(subst _SS_,_FF_,$(SLOW_LIBS))
export TIMED_MODES      = func shift

export CTS_TRUNK_LAYERS = M6-M7
export CTS_MAX_SKEW     = 40

# SLVT clock cells save about 40 ps of insertion over LVT. With a fine-grain
# gate below each regional gate, BUFx16f and the stronger gate took the latest
# sink from 359.1 to 338.5 ps at SS.
export CTS_ROOT_BUFFER  = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_MUX_CELL     = AO22x2_ASAP7_75t_SL
export CTS_GATE_CELL    = ICGx5p33DC_ASAP7_75t_SL

# SRAM branches: the lead of each SRAM clock pin on its region's registers in
# ps, for the 50 ps hold time of the SRAM inputs, and the cell of an SRAM
# clock gate, which drives a 25 fF macro clock pin
export CTS_MEMORY_LEAD      = 35
export CTS_MEMORY_GATE_CELL = ICGx8DC_ASAP7_75t_SL

# Shift clock delay into the register domain
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_R

# Repair targets in ps
export SETUP_MARGIN     = 0
export HOLD_MARGIN      = 3

# =============================================================================
# Routing
# =============================================================================

export MIN_CLOCK_LAYER        = M4
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTE_LAYER_ADJUSTMENT = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export ROUTE_ITERATIONS       = 64
export ANTENNA_ROUNDS         = 3

# Fill goes in after routing, so only cells without metal are used. Each
# threshold flavour needs its own fill to continue its implant.
export FILL_CELLS             = $(foreach flavour,L R SL,\
                                  FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# =============================================================================
# Post-route ECO
# =============================================================================

# Repair targets on the extracted layout in ps. Hold is taken further than
# the earlier stages' target, since that leaves about 9 ps at FF after routing.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 15
