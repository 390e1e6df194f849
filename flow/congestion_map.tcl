# -----------------------------------------------------------------------------
# congestion_map.tcl : routing congestion heat map of the global route
# -----------------------------------------------------------------------------

foreach file [list $::env(PICTURE_DEF) $::env(GRID_FILE)] {
  if {![file exists $file]} {
    error "congestion_map: missing file $file"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map: no gcell grid in $::env(PICTURE_DEF)"
}

# =============================================================================
# Router's grid
# =============================================================================

# OpenROAD cannot read the router's database, so the gcell capacity and usage
# come as text and are laid on the DEF of the same stage. Its die and gcells
# must match exactly.
set die    [$block getDieArea]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set in [open $::env(GRID_FILE)]
foreach expected [list "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]" "x $grid_x" "y $grid_y"] {
  gets $in line
  if {$line ne $expected} {
    error "congestion_map: $::env(GRID_FILE) and $::env(PICTURE_DEF) differ at \"[string range $line 0 60]\""
  }
}

set layers [dict create]
set count 0
set complete 0
while {[gets $in line] >= 0} {
  if {$line eq "end"} {
    set complete 1
    break
  }
  lassign $line name x y capacity usage
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "congestion_map: no layer $name"
    }
    dict set layers $name $layer
  }
  set layer [dict get $layers $name]
  $grid setCapacity $layer $x $y $capacity
  $grid setUsage $layer $x $y $usage
  incr count
}
close $in
set gcells [expr {[llength $grid_x] * [llength $grid_y]}]
if {!$complete || $count == 0 || $count != $gcells * [dict size $layers]} {
  error "congestion_map: $::env(GRID_FILE) is cut short, $count values for $gcells gcells"
}

# =============================================================================
# Heat map
# =============================================================================

# The heat map is filled only once the viewer runs, so a coarse first image
# starts it and the map is rebuilt before the real one
save_image -resolution 20 $::env(MAP_FILE)
gui::set_heatmap Routing rebuild

# Colours start at 50%, because the layer adjustment alone counts a quarter
# of every gcell as used
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing DisplayMax 110
gui::set_heatmap Routing ShowMin 1
gui::set_heatmap Routing ShowMax 1
gui::set_heatmap Routing Alpha 220
gui::set_heatmap Routing ShowLegend 1

# Macro outlines over the map, without cells, shapes or nets
save_image -resolution [expr {$::env(PIXEL_NM) / 1000.0}] \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option [list "Layers/*" false] \
  -display_option [list "Instances/StdCells/*" false] \
  -display_option [list "Nets/*" false] \
  $::env(MAP_FILE)
gui::dump_heatmap Routing $::env(VALUES_FILE)

# =============================================================================
# Summary
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# The macro under a point, or the nearest one and its distance
proc place_of {x y} {
  set dbu [$::block getDbUnitsPerMicron]
  set nearest ""
  foreach inst $::macros {
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x * $dbu, 0, $x * $dbu - [$box xMax]) / double($dbu)}]
    set dy [expr {max([$box yMin] - $y * $dbu, 0, $y * $dbu - [$box yMax]) / double($dbu)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance == 0} {
      return "over [plain_name $inst]"
    }
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $inst $distance]
    }
  }
  lassign $nearest inst distance
  return [format "%.1f um from %s" $distance [plain_name $inst]]
}

# The heat map gives four digits, so a gcell is found by its nearest line
proc nearest {lines position} {
  set dbu [$::block getDbUnitsPerMicron]
  set best 0
  set index 0
  foreach line $lines {
    if {abs($line - $position * $dbu) < abs([lindex $lines $best] - $position * $dbu)} {
      set best $index
    }
    incr index
  }
  return $best
}

# A gcell's value is its usage over its capacity in the busier direction,
# summed over that direction's layers
proc gcell_value {x y} {
  set sums [dict create HORIZONTAL {0.0 0.0} VERTICAL {0.0 0.0}]
  dict for {name layer} $::layers {
    lassign [dict get $sums [$layer getDirection]] capacity usage
    dict set sums [$layer getDirection] [list [expr {$capacity + [$::grid getCapacity $layer $x $y]}] \
                                              [expr {$usage + [$::grid getUsage $layer $x $y]}]]
  }
  set value 0.0
  dict for {direction sum} $sums {
    lassign $sum capacity usage
    if {$capacity > 0} {
      set value [expr {max($value, 100.0 * $usage / $capacity)}]
    }
  }
  return $value
}

set tile 5.0
set peak ""
set over 0
set high 0
set rows 0
set tiles [dict create]
set in [open $::env(VALUES_FILE)]
gets $in header
while {[gets $in line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  incr rows
  if {$peak eq "" || $value > [lindex $peak 4]} {
    set peak [list $x0 $y0 $x1 $y1 $value]
  }
  if {$value > 100.0} {
    incr over
  }
  if {$value >= 90.0} {
    incr high
  }
  set key [expr {int(($x0 + $x1) / 2 / $tile)}],[expr {int(($y0 + $y1) / 2 / $tile)}]
  dict lappend tiles $key $value
}
close $in
if {$rows != $gcells || $peak eq "" || [lindex $peak 4] <= 0} {
  error "congestion_map: the heat map holds $rows of $gcells gcells, peak [lindex $peak 4]"
}

# The drawn map must show the loaded grid
lassign $peak x0 y0 x1 y1 value
set peak_x [nearest $grid_x $x0]
set peak_y [nearest $grid_y $y0]
set expected [gcell_value $peak_x $peak_y]
if {abs($expected - $value) > 0.01} {
  error "congestion_map: the heat map shows $value% at ($x0, $y0) um, the grid gives $expected%"
}
set dbu [$block getDbUnitsPerMicron]
set peak_box [list [lindex $grid_x $peak_x] [lindex $grid_y $peak_y] \
  [expr {$peak_x + 1 < [llength $grid_x] ? [lindex $grid_x $peak_x+1] : [$die xMax]}] \
  [expr {$peak_y + 1 < [llength $grid_y] ? [lindex $grid_y $peak_y+1] : [$die yMax]}]]
set peak_box [lmap edge $peak_box { expr {double($edge) / $dbu} }]

# Tiles over a macro read high from the blocked lower layers alone, so the
# busiest tile between the macros is given as well
proc tile_line {label entry} {
  lassign $entry key mean
  lassign [split $key ,] x y
  set x0 [expr {$x * $::tile}]
  set y0 [expr {$y * $::tile}]
  return [format "%-18s %.1f%% mean at (%.1f, %.1f) to (%.1f, %.1f) um, centre %s" $label $mean \
    $x0 $y0 [expr {$x0 + $::tile}] [expr {$y0 + $::tile}] \
    [place_of [expr {$x0 + $::tile / 2}] [expr {$y0 + $::tile / 2}]]]
}

set tile_peak ""
set open_peak ""
dict for {key values} $tiles {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$tile_peak eq "" || $mean > [lindex $tile_peak 1]} {
    set tile_peak [list $key $mean]
  }
  lassign [split $key ,] x y
  if {![string match "over *" [place_of [expr {($x + 0.5) * $tile}] [expr {($y + 0.5) * $tile}]]] &&
      ($open_peak eq "" || $mean > [lindex $open_peak 1])} {
    set open_peak [list $key $mean]
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report "Routing congestion of the global route"
puts $report [format "%-18s %s" def $::env(PICTURE_DEF)]
puts $report [format "%-18s %d x %d, layers %s" gcells [llength $grid_x] [llength $grid_y] [dict keys $layers]]
puts $report [format "%-18s %s" value "usage over capacity of the busier direction, blocked tracks and layer adjustment counted as used"]
lassign $peak_box x0 y0 x1 y1
puts $report [format "%-18s %.1f%% at (%.3f, %.3f) to (%.3f, %.3f) um, %s" "peak gcell" \
  $value $x0 $y0 $x1 $y1 [place_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
puts $report [format "%-18s %d gcells above 100%%, %d (%.1f%%) at 90%% or more" "crowded gcells" \
  $over $high [expr {100.0 * $high / $gcells}]]
puts $report [tile_line "peak 5 um tile" $tile_peak]
puts $report [tile_line "peak open tile" $open_peak]
puts $report "end of report"
close $report
