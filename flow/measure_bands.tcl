# -----------------------------------------------------------------------------
# measure_bands.tcl : cell area and route usage by floorplan band
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach file [list $::env(GUIDE_IN) $::env(STAGE_IN) $::env(NETLIST)] {
  if {![file exists $file]} {
    error "measure_bands: missing file $file"
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc square_microns {dbu2} {
  return [expr {$dbu2 / double([ord::microns_to_dbu 1.0]) / [ord::microns_to_dbu 1.0]}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# =============================================================================
# Bands
# =============================================================================

proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_macro" [plain_name [$inst getName]]]} {
      return $inst
    }
  }
  error "measure_bands: no macro in $wrapper"
}

# West to east: the band west of column A, column A with the gaps between its
# macros, the table channel, column B with the gap between the tag banks, and
# the east region with the east macro column, up to the core's edges
proc find_bands {} {
  set core [[ord::get_db_block] getCoreArea]
  set edges [list [$core xMin]]
  foreach wrappers {{u_rbuf_lo u_rbuf_hi u_desc_store} {u_tag_bank0 u_tag_bank1}} {
    set lx ""
    set ux ""
    foreach wrapper $wrappers {
      set box [[find_macro $wrapper] getBBox]
      set lx [expr {$lx eq "" ? [$box xMin] : min($lx, [$box xMin])}]
      set ux [expr {$ux eq "" ? [$box xMax] : max($ux, [$box xMax])}]
    }
    lappend edges $lx $ux
  }
  set east ""
  foreach wrapper {u_ckpt_lo u_ckpt_hi u_window} {
    set lx [[[find_macro $wrapper] getBBox] xMin]
    set east [expr {$east eq "" ? $lx : min($east, $lx)}]
  }
  lappend edges [$core xMax]
  foreach west [lrange $edges 0 end-1] next [lrange $edges 1 end] {
    if {$next <= $west} {
      error "measure_bands: macro columns out of order, edges [lmap edge $edges { microns $edge }] um"
    }
  }
  if {$east <= [lindex $edges 4] || $east >= [$core xMax]} {
    error "measure_bands: east macro column at [microns $east] um lies outside the east region"
  }
  set ::east_column $east
  set bands {}
  foreach name {"west band" "column A" "table channel" "column B" "east region"} \
          lx [lrange $edges 0 end-1] ux [lrange $edges 1 end] {
    lappend bands [list $name $lx $ux]
  }
  return $bands
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getMaster]]
    }
  }
  return $boxes
}

# Area of the union of boxes within a window, on the grid of their edges
proc covered_area {boxes wlx wly wux wuy} {
  set xs [list $wlx $wux]
  set ys [list $wly $wuy]
  foreach box $boxes {
    lassign $box lx ly ux uy
    lappend xs [expr {min(max($lx, $wlx), $wux)}] [expr {min(max($ux, $wlx), $wux)}]
    lappend ys [expr {min(max($ly, $wly), $wuy)}] [expr {min(max($uy, $wly), $wuy)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$lx <= $x0 && $ux >= $x1 && $ly <= $y0 && $uy >= $y1} {
          incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# =============================================================================
# Global routes
# =============================================================================

read_db $::env(GUIDE_IN)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set bands [find_bands]
set guide_macros [lmap box [macro_boxes] { lrange $box 0 3 }]
set band_count [llength $bands]

proc band_of {x} {
  set index 0
  foreach band $::bands {
    if {$x < [lindex $band 2]} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

set low  [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $low && $level <= $high} {
    lappend layers $layer
  }
}

# Macro outlines over each layer that their masters obstruct
set obstructing [dict create]
foreach box [macro_boxes] {
  set names [lsort -unique [lmap obstruction [[lindex $box 4] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} continue
    $layer getName
  }]]
  foreach name $names {
    dict lappend obstructing $name [lrange $box 0 3]
  }
}

# Tracks of the preferred direction, over the core height for a horizontal
# layer and in the band for a vertical one
foreach layer $layers {
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "measure_bands: no tracks on $name"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set blocked [expr {[dict exists $obstructing $name] ? [dict get $obstructing $name] : {}}]
  for {set index 0} {$index < $band_count} {incr index} {
    dict set capacity $name,$index 0
    dict set open_capacity $name,$index 0
    dict set used $name,$index 0
  }
  if {$horizontal} {
    foreach y [$grid getGridY] {
      if {$y < [$core yMin] || $y >= [$core yMax]} continue
      set index 0
      foreach band $bands {
        lassign $band label lx ux
        set length [expr {$ux - $lx}]
        dict incr capacity $name,$index $length
        foreach box $blocked {
          lassign $box blx bly bux buy
          if {$y > $bly && $y < $buy} {
            incr length [expr {-max(0, min($ux, $bux) - max($lx, $blx))}]
          }
        }
        dict incr open_capacity $name,$index $length
        incr index
      }
    }
  } else {
    foreach x [$grid getGridX] {
      if {$x < [$core xMin] || $x >= [$core xMax]} continue
      set index [band_of $x]
      set length [$core dy]
      dict incr capacity $name,$index $length
      foreach box $blocked {
        lassign $box blx bly bux buy
        if {$x > $blx && $x < $bux} {
          incr length [expr {-max(0, min($buy, [$core yMax]) - max($bly, [$core yMin]))}]
        }
      }
      dict incr open_capacity $name,$index $length
    }
  }
}

# A guide covers the global cells of one route segment. The segment runs
# between the centres of its end cells, so it is the guide's long side less
# its short side. Guides of a single cell hold vias and pin access only.
set layer_names [lmap layer $layers { $layer getName }]
set guide_count 0
set wrong_way [dict create]
foreach name $layer_names {
  dict set wrong_way $name 0
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layer_names} continue
    incr guide_count
    set box [$guide getBox]
    set dx [$box dx]
    set dy [$box dy]
    if {$dx == $dy} continue
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal != ($dx > $dy)} {
      dict incr wrong_way $name
    }
    if {$dx > $dy} {
      set x0 [expr {[$box xMin] + $dy / 2}]
      set x1 [expr {[$box xMax] - $dy / 2}]
      set index 0
      foreach band $bands {
        lassign $band label lx ux
        set overlap [expr {min($x1, $ux) - max($x0, $lx)}]
        if {$overlap > 0} {
          dict incr used $name,$index $overlap
        }
        incr index
      }
    } else {
      set index [band_of [expr {([$box xMin] + [$box xMax]) / 2}]]
      dict incr used $name,$index [expr {$dy - $dx}]
    }
  }
}
if {$guide_count == 0} {
  error "measure_bands: no route guides on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) in $::env(GUIDE_IN)"
}

# =============================================================================
# Placed cells
# =============================================================================

ord::clear
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# Both databases must hold the same floorplan
if {[find_bands] ne $bands || [lmap box [macro_boxes] { lrange $box 0 3 }] ne $guide_macros} {
  error "measure_bands: the macros of $::env(STAGE_IN) and $::env(GUIDE_IN) differ"
}

set obstacles [lmap box [macro_boxes] { lrange $box 0 3 }]
set macro_only $obstacles
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set index 0
foreach band $bands {
  lassign $band label lx ux
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows [expr {max(0, min([$box xMax], $ux) - max([$box xMin], $lx)) * [$box dy]}]
  }
  dict set row_area $index [square_microns $rows]
  set full   [expr {($ux - $lx) * [$core dy]}]
  set macros [covered_area $macro_only $lx [$core yMin] $ux [$core yMax]]
  set taken  [covered_area $obstacles $lx [$core yMin] $ux [$core yMax]]
  dict set geometry $index [list [square_microns $full] [square_microns $macros] \
    [square_microns [expr {$taken - $macros}]] [square_microns [expr {$full - $taken}]]]
  incr index
}

# Every cell of the synthesized netlist by its full name, through the kept
# modules, with its master and the module that holds it
set modules [dict create]
set module ""
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
    dict set modules $module {}
  } elseif {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} {
    dict lappend modules $module [list $master [string trimleft $name \\]]
  }
}
close $netlist
if {![dict exists $modules $::env(DESIGN_TOP)]} {
  error "measure_bands: no module $::env(DESIGN_TOP) in $::env(NETLIST)"
}

set synthesized [dict create]
proc expand {module prefix} {
  foreach cell [dict get $::modules $module] {
    lassign $cell master name
    if {[dict exists $::modules $master]} {
      expand $master "$prefix$name/"
    } else {
      dict set ::synthesized "$prefix$name" [list $master $module]
    }
  }
}
expand $::env(DESIGN_TOP) ""

set areas [dict create]
proc master_area {name} {
  if {![dict exists $::areas $name]} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      error "measure_bands: no master $name"
    }
    dict set ::areas $name [square_microns [expr {[$master getWidth] * [$master getHeight]}]]
  }
  return [dict get $::areas $name]
}

# The resizer numbers its cells from one count across the stages, so the
# port buffers of detailed placement split the rebuffers in two: those of the
# design repair in timing-driven global placement come before them, and those
# of setup repair in the later stages after them.
set port_floor ""
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)(\d+)$} [plain_name [$inst getName]] -> prefix number]} {
    set port_floor [expr {$port_floor eq "" ? $number : min($port_floor, $number)}]
  }
}
if {$port_floor eq ""} {
  error "measure_bands: no port buffers in $::env(STAGE_IN), so the repairs cannot be told apart"
}

# Kinds in the order of the report, with how each is recognized
set kinds {
  logic        "logic from synthesis"
               "name in the synthesized netlist, at the synthesized master's area"
  sizing       "sizing growth of logic"
               "placed master less synthesized master (or its scan flop), other than clock cells"
  clock_sizing "sizing growth of clock gates and muxes"
               "as above, for ICG cells and the cells of the clock_mux modules"
  scan_swap    "scan flop swap growth"
               "SDFHx<n> less the synthesized DFFHQNx<n> of the same flavour"
  scan         "scan buffers"
               "scan_enable_root, scan_enable_chain_<n>, scan_enable_group_<n>_<n>, scan_out_buffer_<n>"
  setup        "setup repair"
               "rebuffer<n> numbered after the first port buffer, remap<n> (rebuilt logic)"
  hold         "hold buffers"
               "hold<n>, also inside kept modules"
  placement    "design repair in global placement"
               "rebuffer<n> numbered before the first port buffer"
  design       "slew, capacitance and fanout repair"
               "load_slew<n>"
  port         "port buffers"
               "input<n>, output<n>, scan_mode_port_buffer<n>"
  clock        "clock tree buffers"
               "clkbuf_* of the tree builder, shift_delay_<n> of the clock stage"
  spare        "spare cells"
               "spare_<region>_<bank>_<cell>_<n>"
  tap          "taps and end caps"
               "master TAPCELL_*"
  tie          "tie cells"
               "master TIEHI or TIELO, not in the synthesized netlist (spare inputs and tie copies)"
  other        "other"
               "anything else, listed below"
  fill         "fill and decap"
               "master FILLER* or DECAP*, not cell area"
}
set kind_names {}
foreach {kind label rule} $kinds {
  lappend kind_names $kind
  dict set kind_labels $kind $label
}

# Area of a placed cell by kind, or the key of an unrecognized one
proc classify {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [master_area $master_name]
  set name [plain_name [$inst getName]]
  set leaf [lindex [split $name /] end]

  if {[dict exists $::synthesized $name]} {
    dict set ::found $name 1
    lassign [dict get $::synthesized $name] synthesized_master module
    set base [master_area $synthesized_master]
    set parts [list logic $base]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $synthesized_master -> drive flavour] &&
        [string match SDFH* $master_name]} {
      set scan_area [master_area SDFHx${drive}_ASAP7_75t_$flavour]
      lappend parts scan_swap [expr {$scan_area - $base}]
      set base $scan_area
    }
    set growth [expr {$area - $base}]
    if {[string match ICG* $synthesized_master] || [string match clock_mux* $module]} {
      lappend parts clock_sizing $growth
    } else {
      lappend parts sizing $growth
      if {$growth > 0} {
        dict incr ::resized up
        dict set ::resized up_area [expr {[dict get $::resized up_area] + $growth}]
      } elseif {$growth < 0} {
        dict incr ::resized down
        dict set ::resized down_area [expr {[dict get $::resized down_area] + $growth}]
      }
    }
    return $parts
  }

  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    return [list fill $area]
  }
  if {[string match TAPCELL* $master_name]} {
    return [list tap $area]
  }
  if {[regexp {^TIE(HI|LO)} $master_name]} {
    return [list tie $area]
  }
  if {[regexp {^spare_\w+_\d+_[a-z]+\d*_\d+$} $leaf]} {
    return [list spare $area]
  }
  if {[regexp {^clkbuf_} $leaf] || [regexp {^shift_delay_\d+$} $leaf]} {
    return [list clock $area]
  }
  if {[regexp {^scan_enable_(root|chain_\d+|group_\d+_\d+)$|^scan_out_buffer_\d+$} $leaf]} {
    return [list scan $area]
  }
  if {[regexp {^(input|output)\d+$|^scan_mode_port_buffer\d*$} $leaf]} {
    return [list port $area]
  }
  if {[regexp {^hold\d+$} $leaf]} {
    return [list hold $area]
  }
  if {[regexp {^load_slew\d+$} $leaf]} {
    return [list design $area]
  }
  if {[regexp {^rebuffer(\d+)$} $leaf -> number]} {
    return [list [expr {$number < $::port_floor ? "placement" : "setup"}] $area]
  }
  if {[regexp {^remap\d+$} $leaf]} {
    return [list setup $area]
  }
  regsub -all {\d+} $leaf "<n>" pattern
  return [list other $area "$pattern $master_name"]
}

set found [dict create]
set resized [dict create up 0 up_area 0.0 down 0 down_area 0.0]
set totals [dict create]
set counts [dict create]
set unknown [dict create]
set examples [dict create]
foreach kind $kind_names {
  dict set counts $kind 0
  for {set index 0} {$index < $band_count} {incr index} {
    dict set totals $kind $index 0.0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    error "measure_bands: [plain_name [$inst getName]] is not placed"
  }
  set parts [classify $inst]
  if {[lindex $parts 0] eq "other"} {
    set key [lindex $parts 2]
    dict incr unknown $key
    if {![dict exists $examples $key]} {
      dict set examples $key [plain_name [$inst getName]]
    }
    set parts [lrange $parts 0 1]
  }
  dict incr counts [lindex $parts 0]

  # A cell that straddles a band edge is split by its width on each side
  set box [$inst getBBox]
  set width [$box dx]
  set index 0
  foreach band $bands {
    lassign $band label lx ux
    set overlap [expr {min([$box xMax], $ux) - max([$box xMin], $lx)}]
    if {$overlap > 0} {
      foreach {kind area} $parts {
        dict set totals $kind $index [expr {[dict get $totals $kind $index] + $area * $overlap / $width}]
      }
    }
    incr index
  }
}

set missing_count 0
set missing_area 0.0
dict for {name cell} $synthesized {
  set master [$db findMaster [lindex $cell 0]]
  if {$master ne "NULL" && [$master isBlock]} continue
  if {![dict exists $found $name]} {
    incr missing_count
    set missing_area [expr {$missing_area + [master_area [lindex $cell 0]]}]
  }
}

# =============================================================================
# Report
# =============================================================================

set report [open $::env(REPORT_FILE) w]
proc line {args} {
  puts $::report [join $args ""]
}

line "Cell area and route usage by floorplan band"
line [format "%-12s %s" layout $::env(STAGE_IN)]
line [format "%-12s %s" guides $::env(GUIDE_IN)]
line [format "%-12s %s" netlist $::env(NETLIST)]
line [format "%-12s %.3f %.3f %.3f %.3f um, %.3f x %.3f um" core \
  [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
  [microns [$core dx]] [microns [$core dy]]]
line [format "%-12s %.3f um, west edge of the east macro column" "east column" [microns $::east_column]]
line ""

line "1 Bands"
line ""
line [format "%-14s %9s %9s %9s %11s %11s %11s %11s %11s" band "from um" "to um" "width um" \
  "area um2" "macros um2" "blocked um2" "free um2" "rows um2"]
set index 0
foreach band $bands {
  lassign $band label lx ux
  lassign [dict get $geometry $index] full macros blocked free
  line [format "%-14s %9.3f %9.3f %9.3f %11.1f %11.1f %11.1f %11.1f %11.1f" $label \
    [microns $lx] [microns $ux] [microns [expr {$ux - $lx}]] $full $macros $blocked $free \
    [dict get $row_area $index]]
  incr index
}
line ""

proc band_row {label values {shares {}}} {
  set text [format "%-40s" $label]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  foreach value [concat $values [list $sum]] share $shares {
    if {$share eq ""} {
      append text [format " %9.1f       " $value]
    } else {
      append text [format " %9.1f %5.1f%%" $value $share]
    }
  }
  return $text
}

proc shares {values} {
  set result {}
  set index 0
  set total_free 0.0
  set total 0.0
  foreach value $values {
    set free [lindex [dict get $::geometry $index] 3]
    lappend result [expr {100.0 * $value / $free}]
    set total_free [expr {$total_free + $free}]
    set total [expr {$total + $value}]
    incr index
  }
  lappend result [expr {100.0 * $total / $total_free}]
  return $result
}

line "2 Placed cell area by kind, um2 and share of the band's free area"
line ""
set header [format "%-40s" kind]
foreach band [concat $bands {{total}}] {
  append header [format " %16s" [lindex $band 0]]
}
line $header [format " %8s" cells]
set cell_sum [lrepeat $band_count 0.0]
foreach kind $kind_names {
  set values {}
  for {set index 0} {$index < $band_count} {incr index} {
    lappend values [dict get $totals $kind $index]
  }
  if {$kind eq "fill"} {
    line [band_row "cell area, no fill" $cell_sum [shares $cell_sum]]
  }
  set count [expr {[string match *sizing $kind] || $kind eq "scan_swap" ? "" : [dict get $counts $kind]}]
  line [band_row [dict get $kind_labels $kind] $values [shares $values]] [format " %8s" $count]
  if {$kind ne "fill"} {
    set cell_sum [lmap sum $cell_sum value $values { expr {$sum + $value} }]
  }
}
line ""
line [format "Synthesized cells not placed (removed or rebuilt by repair): %d cells, %.1f um2" \
  $missing_count $missing_area]
line [format "Sizing of logic: %d cells larger by %.1f um2, %d smaller by %.1f um2" \
  [dict get $resized up] [dict get $resized up_area] [dict get $resized down] [expr {-[dict get $resized down_area]}]]
line ""

line "3 Recognition of the kinds"
line ""
foreach {kind label rule} $kinds {
  line [format "%-40s %s" $label $rule]
}
line ""

line "4 Unrecognized cells"
line ""
if {[dict size $unknown] == 0} {
  line "none"
}
dict for {key count} $unknown {
  lassign $key pattern master
  line [format "unrecognized kind: %-32s %-28s %6d cells, e.g. %s" $pattern $master $count [dict get $examples $key]]
}
line ""

line "5 Global-route usage by layer"
line ""
line "Used length is taken from the route guides of the global-route database: a"
line "guide longer than one global cell holds a segment between the centres of its"
line "end cells, and is split at the band edges. Capacity is the layer's tracks in"
line "the preferred direction over the band: core height times band width for a"
line "horizontal layer, tracks in the band times core height for a vertical one."
line "Open capacity leaves out the macro outlines on the layers that the macros"
line "obstruct. The router's own layer adjustment is not taken off either."
line [format "Guides on %s to %s: %d; segment guides against the preferred direction: %s" \
  $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) $guide_count \
  [join [lmap name $layer_names { format "%s %d" $name [dict get $wrong_way $name] }] ", "]]
line ""

set header [format "%-6s %-11s" layer ""]
foreach band [concat $bands {{total}}] {
  append header [format " %14s" [lindex $band 0]]
}
line $header
foreach name $layer_names {
  foreach {row label} {used "used um" capacity "capacity um" open_capacity "open um"} {
    set text [format "%-6s %-11s" $name $label]
    set sum 0
    for {set index 0} {$index < $band_count} {incr index} {
      set value [dict get [set $row] $name,$index]
      incr sum $value
      append text [format " %14.0f" [microns $value]]
    }
    line $text [format " %14.0f" [microns $sum]]
  }
  foreach {label divisor} {"usage" capacity "open usage" open_capacity} {
    set text [format "%-6s %-11s" $name $label]
    set used_sum 0
    set divisor_sum 0
    for {set index 0} {$index < $band_count} {incr index} {
      set value [dict get $used $name,$index]
      set limit [dict get [set $divisor] $name,$index]
      incr used_sum $value
      incr divisor_sum $limit
      append text [expr {$limit > 0 ? [format " %13.1f%%" [expr {100.0 * $value / $limit}]] : [format " %14s" -]}]
    }
    line $text [format " %13.1f%%" [expr {100.0 * $used_sum / $divisor_sum}]]
  }
}
line ""
line "end of report"
close $report

puts "measure_bands: [dict size $unknown] unrecognized kinds, report $::env(REPORT_FILE)"
