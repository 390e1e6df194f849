# -----------------------------------------------------------------------------
# floorplan.tcl : die, rows, tracks, pins, macros and taps
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_design $::env(NETLIST)

set block [ord::get_db_block]

# =============================================================================
# Outline
# =============================================================================

initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

# Cells from the synthesized netlist and macros by their outlines
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core        [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: starting utilization %.1f%%, cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
        $utilization $cell_area $macro_area $core_width $core_height]

# The outline is fixed, so a netlist that outgrows it stops here rather
# than in placement
if {$utilization > $::env(UTILIZATION_LIMIT)} {
  error [format "floorplan: starting utilization %.1f%% is over the limit of %s%%, the netlist does not fit the fixed outline" \
           $utilization $::env(UTILIZATION_LIMIT)]
}

source $::env(TRACKS_FILE)

# =============================================================================
# Pins, macros, taps
# =============================================================================

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Rows under the channel blockages keep no taps or end caps, since nothing is
# placed there for them to serve.
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
      set box [$inst getBBox]
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
          [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

save_stage 1_floorplan
