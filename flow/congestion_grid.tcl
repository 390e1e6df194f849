# -----------------------------------------------------------------------------
# congestion_grid.tcl : gcell capacity and usage of the global route
# -----------------------------------------------------------------------------

if {![file exists $::env(STAGE_IN)]} {
  error "congestion_grid: missing file $::env(STAGE_IN)"
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_grid: no gcell grid in $::env(STAGE_IN)"
}

# Signal layers
set low  [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $low && $level <= $high} {
    lappend layers $layer
  }
}

# =============================================================================
# Routes
# =============================================================================

# Without guides the grid holds the blockages alone, which would still draw
# as a plausible map
set guide_count 0
foreach net [$block getNets] {
  incr guide_count [llength [$net getGuides]]
}
if {$guide_count == 0} {
  error "congestion_grid: no route guides in $::env(STAGE_IN)"
}

# =============================================================================
# Grid
# =============================================================================

# The router stores the tracks of each gcell and layer, and counts the tracks
# that blockages, supply straps and the layer adjustment take as used.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]
set out [open $::env(GRID_FILE) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $grid_x"
puts $out "y $grid_y"

set total_capacity 0.0
set total_usage    0.0
foreach layer $layers {
  set name [$layer getName]
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage    [$grid getUsage $layer $x $y]
      puts $out [format "%s %d %d %g %g" $name $x $y $capacity $usage]
      set total_capacity [expr {$total_capacity + $capacity}]
      set total_usage    [expr {$total_usage + $usage}]
    }
  }
}
puts $out "end"
close $out

if {$total_capacity <= 0 || $total_usage <= 0} {
  error "congestion_grid: empty gcell grid in $::env(STAGE_IN), capacity $total_capacity, usage $total_usage"
}
puts [format "congestion_grid: %d x %d gcells on %d layers, %d guides, usage %.1f%% of %.0f tracks" \
  [llength $grid_x] [llength $grid_y] [llength $layers] $guide_count \
  [expr {100.0 * $total_usage / $total_capacity}] $total_capacity]
