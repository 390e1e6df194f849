# -----------------------------------------------------------------------------
# floorplan.tcl : die, rows, tracks, pins, macros and taps
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_design $::env(NETLIST)

set block [ord::get_db_block]

# =============================================================================
# Core size
# =============================================================================

# Cells from the synthesized netlist and macros by their outlines, as the
# floorplan plan counts them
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
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# The die, not the core, is the 1.2:1 outline, so solve for its width
set ratio  $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set a  $ratio
set b  [expr {-2.0 * $margin * (1.0 + $ratio)}]
set c  [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set site       [find_site $::env(SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_width  [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($ratio * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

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
