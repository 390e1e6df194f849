# -----------------------------------------------------------------------------
# change.tcl : ECO wired onto spare or new cells
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# =============================================================================
# Edit commands
# =============================================================================

set touched    [dict create]
set lost       [dict create]
set freed_ties [dict create]
set used_cells {}

proc eco_inst {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  if {$master ne "" && [[$inst getMaster] getName] ne $master} {
    error "change: $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

# Spares and their ties are dont_touch, which is lifted for the edit and set
# again on each spare once it is wired
proc open_spare {inst} {
  $inst setDoNotTouch 0
  if {[lsearch -exact $::used_cells [$inst getName]] < 0} {
    lappend ::used_cells [$inst getName]
  }
}

# With ECO_CELLS = new, each cell of the change is a new instance of the
# spare's kind, to be placed beside the logic it serves
set new_cells {}

proc change_cell {name master} {
  if {$::env(ECO_CELLS) eq "spares"} {
    set inst [eco_inst $name $master]
    open_spare $inst
    return $inst
  }
  if {![regsub {^spare_iterator_(\d+)_0_} $name {eco_resumed_\1_} new_name]} {
    error "change: $name is not a cell of an iterator's bank"
  }
  set inst [$::block findInst $new_name]
  if {$inst eq "NULL"} {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
      error "change: no cell $master"
    }
    set inst [odb::dbInst_create $::block $library_cell $new_name]
    lappend ::new_cells $inst
    lappend ::used_cells $new_name
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# A role names the net that carries one input of the change, read before
# any pin moves
proc eco_role {iterator role kind args} {
  switch -- $kind {
    pin {
      lassign $args name pin
      set net [[eco_iterm [eco_inst $name ""] $pin] getNet]
    }
    net {
      set net [$::block findNet [lindex $args 0]]
    }
    default {
      error "change: unknown role kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "change: no net for $role of iterator $iterator"
  }
  set ::nets($iterator,$role) $net
}

proc eco_net {iterator name} {
  if {![info exists ::nets($iterator,$name)]} {
    error "change: no net $name in iterator $iterator"
  }
  return $::nets($iterator,$name)
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# A spare's output takes a new net
proc eco_drive {iterator name master pin net_name} {
  set inst [change_cell $name $master]
  set iterm [eco_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "change: output $name/$pin is already in use"
  }
  set full_name eco_resumed_${iterator}_$net_name
  if {[$::block findNet $full_name] ne "NULL"} {
    error "change: net $full_name exists already"
  }
  set net [odb::dbNet_create $::block $full_name]
  $iterm connect $net
  set ::nets($iterator,$net_name) $net
  touch $net
}

# A spare's input leaves its tie for a net of the change
proc eco_take {iterator name master pin net_name} {
  set inst [change_cell $name $master]
  set iterm [eco_iterm $inst $pin]
  set net [eco_net $iterator $net_name]
  if {$::env(ECO_CELLS) eq "new"} {
    $iterm connect $net
    touch $net
    return
  }
  set tie_net [$iterm getNet]
  if {$tie_net eq "NULL"} {
    error "change: input $name/$pin has no tie"
  }
  set driver ""
  foreach other [$tie_net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    error "change: input $name/$pin is not on a tie"
  }
  $tie_net setDoNotTouch 0
  $iterm disconnect
  dict set ::freed_ties [$tie_net getName] [$driver getName]
  $iterm connect $net
  touch $net
}

# A pin held low stays on its tie in a spare, and gets a tie of its own
# cell in a new one
proc eco_tie {iterator name master pin} {
  set inst [change_cell $name $master]
  set iterm [eco_iterm $inst $pin]
  if {$::env(ECO_CELLS) eq "spares"} {
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      error "change: $name/$pin is not on a tie"
    }
    return
  }
  set tie_name [$inst getName]_tie
  set tie [$::block findInst $tie_name]
  if {$tie eq "NULL"} {
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(SPARE_TIE)] $tie_name]
    set net [odb::dbNet_create $::block ${tie_name}_low]
    [eco_iterm $tie L] connect $net
    lappend ::new_cells $tie
    touch $net
  }
  $iterm connect [[eco_iterm $tie L] getNet]
}

# A flop's data pin moves to a net of the change
proc eco_move {iterator name pin net_name} {
  set iterm [eco_iterm [eco_inst $name ""] $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  dict set ::lost [$old getName] 1
  set net [eco_net $iterator $net_name]
  $iterm connect $net
  touch $net
}

# =============================================================================
# Edits
# =============================================================================

set cells_before [llength [$block getInsts]]

global_route -start_incremental

source $::env(ECO_EDITS)

# A freed tie keeps its place and drives nothing, so its net goes
foreach tie_net_name [dict keys $freed_ties] {
  set tie_net [$block findNet $tie_net_name]
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    error "change: tie net $tie_net_name still has $loads loads"
  }
  set wire [$tie_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set tie [$block findInst [dict get $freed_ties $tie_net_name]]
  $tie setDoNotTouch 0
  odb::dbNet_destroy $tie_net
  $tie setDoNotTouch 1
}

# A net that lost a pin is routed anew, since its wire still reaches that
# pin. A net that only gained pins keeps its wire, and the router goes on
# from it.
foreach name [dict keys $lost] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

foreach name $used_cells {
  [$block findInst $name] setDoNotTouch 1
}

if {[llength [$block getInsts]] != $cells_before + [llength $new_cells]} {
  error "change: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# =============================================================================
# New cells
# =============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean place of the drivers of its inputs and the
# loads of its output, new cells included, over a few rounds
if {[llength $new_cells]} {
  set new_names [lmap inst $new_cells { $inst getName }]
  set places [dict create]
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
            continue
          }
          set name [$other_inst getName]
          if {[dict exists $places $name]} {
            lassign [dict get $places $name] other_x other_y
          } elseif {[lsearch -exact $new_names $name] >= 0} {
            continue
          } else {
            lassign [centre $other_inst] other_x other_y
          }
          set x [expr {$x + $other_x}]
          set y [expr {$y + $other_y}]
          incr count
        }
      }
      if {$count == 0} {
        error "change: new cell [$inst getName] has no placed neighbour"
      }
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }

  # Only the new cells move while they are legalized, and the fill gives
  # way to them
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0 && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    lassign [centre $inst] placed_x placed_y
    puts [format "change: %s at %.2f %.2f um, %.2f um from its mean place" [$inst getName] \
            [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] \
            [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]]
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
puts "change: [llength $used_cells] cells of the change ($::env(ECO_CELLS)), [llength $new_cells] of them new,\
      [dict size $freed_ties] ties freed, [dict size $touched] nets changed, [dict size $lost] of them routed anew"

# Long wires of the change may be held to upper layers at a wider spacing,
# which lowers their resistance and coupling
if {$::env(ECO_NET_LAYERS) ne ""} {
  create_ndr -name eco_spaced -spacing *$::env(ECO_NET_SPACING)
  set spaced 0
  foreach name [dict keys $touched] {
    if {[dict exists $::lost $name] || [string match eco_resumed_* $name]} {
      assign_ndr -ndr eco_spaced -net $name
      set_net_routing -layers $::env(ECO_NET_LAYERS) [get_nets $name]
      incr spaced
    }
  }
  puts "change: $spaced nets on $::env(ECO_NET_LAYERS) at $::env(ECO_NET_SPACING) times the spacing"
}

global_route -end_incremental

# =============================================================================
# Routing
# =============================================================================

# Antennas are cured with metal bridges, since no diode may be added
set drc_report $::env(STAGE_DIR)/8_change_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bridge_antennas

set antennas [check_antennas -report_file $::env(STAGE_DIR)/8_change_antenna.rpt]
if {$antennas > 0} {
  error "change: $antennas antenna violations"
}

set markers [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "change: $violations routing violations"
if {$violations > 0} {
  error "change: $violations violations in the last pass"
}

check_placement -verbose
save_stage 8_change

# =============================================================================
# Record
# =============================================================================

set record [open $::env(STAGE_DIR)/8_change_cells.rpt w]
puts $record "# cells of the change, $::env(ECO_CELLS)"
foreach name [lsort $used_cells] {
  puts $record "used $name [[[$block findInst $name] getMaster] getName]"
}
puts $record "# ties whose spare pin was freed; each stays in place with its output unconnected"
foreach tie_net_name [lsort [dict keys $freed_ties]] {
  puts $record "freed [dict get $freed_ties $tie_net_name]"
}
puts $record "# nets whose pins changed"
foreach name [lsort [dict keys $touched]] {
  puts $record "net $name"
}
close $record
