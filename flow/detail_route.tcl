# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing, antenna repair and fill
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# =============================================================================
# Route
# =============================================================================

set drc_report $::env(STAGE_DIR)/8_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology file has no antenna rules, so the check is expected to
# find nothing. A finding is repaired and the touched nets are routed again.
set round 0
while {[check_antennas -report_file $::env(STAGE_DIR)/8_antenna.rpt] > 0} {
  if {[incr round] > $::env(ANTENNA_ROUNDS)} {
    error "detail_route: antenna violations remain after $::env(ANTENNA_ROUNDS) rounds"
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS)
}

# =============================================================================
# Fill
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every site of every row must now hold a cell. Rows that a macro cuts
# share their height, so sites are counted by row height.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr free [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr free [$box yMin] [expr {[$box xMin] - [$box xMax]}]
}
set empty 0
dict for {y width} $free {
  if {$width != 0} {
    puts "detail_route: [expr {$width / $site_width}] sites empty at y [ord::dbu_to_microns $y]"
    incr empty [expr {abs($width) / $site_width}]
  }
}
if {$empty > 0} {
  error "detail_route: $empty sites left without a cell"
}

# =============================================================================
# Results
# =============================================================================

set markers [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
if {$violations > 0} {
  error "detail_route: $violations violations in the last pass"
}

report_design_area

save_stage 8_detail_route
