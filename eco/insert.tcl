# -----------------------------------------------------------------------------
# insert.tcl : ECO cells placed beside the logic and routed
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Edit commands
# =============================================================================

set new_cells  {}
set loose_nets {}
set rewired    0

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "insert: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "insert: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "insert: net $name exists already"
  }
  set ::eco_nets($name) [odb::dbNet_create $::block $name]
}

proc eco_new_net {name} {
  return $::eco_nets($name)
}

proc eco_pin_net {name pin} {
  set net [[eco_iterm [eco_inst $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "insert: $name/$pin is unconnected"
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "insert: no port $name"
  }
  return [$bterm getNet]
}

proc eco_cell {name master_name args} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "insert: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "insert: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $args {
    [eco_iterm $inst $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc eco_rewire {name pin net} {
  set iterm [eco_iterm [eco_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::loose_nets [$old getName]
  }
  $iterm connect $net
  incr ::rewired
}

# The edits add cells and move data pins only
foreach command {eco_flop eco_drive_port eco_remove_flop eco_rename} {
  proc $command {args} "error {insert: $command is not an edit of this ECO}"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# =============================================================================
# Edits
# =============================================================================

remove_fillers

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

source $::env(ECO_EDITS)
puts "insert: [llength $new_cells] cells added, $rewired pins rewired"

# The logic that drove the old data pins stays in place, so that no cell
# of the release moves or goes. A net left with no load is taken off its
# driver, whose output stays open.
set opened 0
foreach name [lsort -unique $loose_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
  incr opened
}
puts "insert: $opened old data nets left with no load and taken off their drivers"

# No cell of the release may move, which each step is checked for
proc check_moved {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells $name] && [lindex [dict get $::cells $name] 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "insert: $step moved [llength $moved] cells of the release: [lrange $moved 0 4]"
  }
}

# =============================================================================
# Placement of the new cells
# =============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# Each new cell goes to the centre of the placed pins on its nets, new cells
# included once they have a place, over a few rounds
set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
  set unplaced 0
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [placed $other_inst]} {
          lassign [centre $other_inst] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      incr unplaced
      continue
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / $count - [$master getWidth] / 2}]
    set y [expr {$sum_y / $count - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
if {$unplaced > 0} {
  error "insert: $unplaced new cells have no placed neighbour"
}

# Every cell of the release is locked, so that legalization moves only the
# new cells
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

set wanted [dict create]
foreach inst $new_cells {
  dict set wanted [$inst getName] [centre $inst]
}
legalize_new
check_moved "legalization"

# =============================================================================
# Timing of the new cells
# =============================================================================

# Synthesis sized the new cells without wires. They are sized and buffered
# here on placement estimates, with every cell of the release held, and
# legalized again.
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again \
  -skip_buffer_removal -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_moved "the repair"

# The repair may have replaced or added cells, so the new cells are found
# again by name
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    if {![string match eco_* [$inst getName]]} {
      $inst rename eco_[$inst getName]
    }
    lappend new_cells $inst
  }
}
legalize_new
check_moved "the second legalization"

foreach inst $new_cells {
  lassign [centre $inst] placed_x placed_y
  set note ""
  if {[dict exists $wanted [$inst getName]]} {
    lassign [dict get $wanted [$inst getName]] x y
    set note [format ", %.2f um from its first place" [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]]
  }
  puts [format "insert: %s %s at %.2f %.2f um%s" [$inst getName] [[$inst getMaster] getName] \
          [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] $note]
}

# =============================================================================
# Routing of the changed nets
# =============================================================================

# A net is routed again where its pins changed. The clock nets keep their
# wires as fixed wiring, which the router may not move.
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] [$net getWireType]
    $net setDoNotTouch 1
    $net setWireType FIXED
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "insert: $touched nets to route, [dict size $clock_nets] clock nets held"

global_route -end_incremental

# Antennas are cured with metal bridges, since no diode may be added
set drc_report $::env(STAGE_DIR)/8_change_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bridge_antennas

check_moved "routing"

set antennas [check_antennas -report_file $::env(STAGE_DIR)/8_change_antenna.rpt]
if {$antennas > 0} {
  error "insert: $antennas antenna violations"
}

dict for {name type} $clock_nets {
  set net [$block findNet $name]
  $net setWireType $type
  $net setDoNotTouch 0
}

# =============================================================================
# Fill and results
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_moved "fill"

set markers [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "insert: $violations routing violations"
if {$violations > 0} {
  error "insert: $violations violations in the last pass"
}
save_stage 8_change

set record [open $::env(STAGE_DIR)/8_change_cells.rpt w]
puts $record "# cells added by the ECO"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
puts $record "# nets whose pins changed"
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    puts $record "net $name"
  }
}
close $record

puts "insert: $rewired pins rewired, [llength $new_cells] cells added, $touched nets routed again"
