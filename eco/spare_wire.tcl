# -----------------------------------------------------------------------------
# spare_wire.tcl : ECO wired onto spare cells and routed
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

set used_spares [dict create]
set freed_ties  [dict create]
set lost        [dict create]
set moved_pins  0

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_wire: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_wire: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || ![info exists ::eco_nets($name)]} {
    error "spare_wire: no new net $name"
  }
  return $net
}

proc eco_pin_net {name pin} {
  set net [[eco_iterm [eco_inst $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "spare_wire: $name/$pin is unconnected"
  }
  return $net
}

proc tie_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tie net on a spare's input, which the input keeps
proc eco_tie_net {name pin} {
  set net [eco_pin_net $name $pin]
  if {[tie_of $net] eq ""} {
    error "spare_wire: $name/$pin is not on a tie"
  }
  $net setDoNotTouch 0
  return $net
}

proc open_spare {name} {
  if {![string match spare_* $name]} {
    error "spare_wire: $name is not a spare cell"
  }
  set inst [eco_inst $name]
  $inst setDoNotTouch 0
  dict set ::used_spares $name [[$inst getMaster] getName]
  return $inst
}

# A spare's output takes a new net
proc eco_spare_out {name pin net_name} {
  set iterm [eco_iterm [open_spare $name] $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "spare_wire: output $name/$pin is already in use"
  }
  if {[$::block findNet $net_name] ne "NULL"} {
    error "spare_wire: net $net_name exists already"
  }
  set net [odb::dbNet_create $::block $net_name]
  set ::eco_nets($net_name) 1
  $iterm connect $net
}

# A spare's input leaves its tie for a net of the change
proc eco_spare_in {name pin net} {
  set iterm [eco_iterm [open_spare $name] $pin]
  set tie_net [$iterm getNet]
  if {$tie_net eq "NULL" || [set tie [tie_of $tie_net]] eq ""} {
    error "spare_wire: input $name/$pin is not on a tie"
  }
  $tie_net setDoNotTouch 0
  $iterm disconnect
  dict set ::freed_ties [$tie_net getName] [$tie getName]
  $iterm connect $net
}

# A pin of a release cell moves to another net
proc eco_pin {name pin net} {
  set iterm [eco_iterm [eco_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::lost [$old getName] 1
  }
  $iterm connect $net
  incr ::moved_pins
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

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

source $::env(ECO_EDITS)

# A freed tie whose net has no load left stays in place with its output open
set ties_opened 0
foreach tie_net_name [dict keys $freed_ties] {
  set tie_net [$block findNet $tie_net_name]
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set wire [$tie_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set tie [$block findInst [dict get $freed_ties $tie_net_name]]
  $tie setDoNotTouch 0
  odb::dbNet_destroy $tie_net
  $tie setDoNotTouch 1
  incr ties_opened
}

# A net that lost a pin is routed anew, since its wire still reaches that
# pin. The old data nets of the moved flops keep their drivers and gain the
# spares' inputs.
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach name [dict keys $used_spares] {
  [$block findInst $name] setDoNotTouch 1
}

if {[llength [$block getInsts]] != [dict size $cells]} {
  error "spare_wire: the cell count changed from [dict size $cells] to [llength [$block getInsts]]"
}
puts "spare_wire: [dict size $used_spares] spares used, [dict size $freed_ties] ties freed ($ties_opened left open),\
      $moved_pins pins of release cells moved, [dict size $lost] nets lost a pin"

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
puts "spare_wire: $touched nets to route, [dict size $clock_nets] clock nets held"

global_route -end_incremental

# Antennas are cured with metal bridges, since no diode may be added
set drc_report $::env(STAGE_DIR)/8_change_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bridge_antennas

set antennas [check_antennas -report_file $::env(STAGE_DIR)/8_change_antenna.rpt]
if {$antennas > 0} {
  error "spare_wire: $antennas antenna violations"
}

dict for {name type} $clock_nets {
  set net [$block findNet $name]
  $net setWireType $type
  $net setDoNotTouch 0
}

# =============================================================================
# Results
# =============================================================================

# No cell moves, changes or goes in a metal-only change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "spare_wire: cell $name was added, moved or changed"
  }
}
check_placement -verbose

set markers [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "spare_wire: $violations routing violations"
if {$violations > 0} {
  error "spare_wire: $violations violations in the last pass"
}
save_stage 8_change

set record [open $::env(STAGE_DIR)/8_change_cells.rpt w]
puts $record "# spare cells of the change"
foreach name [lsort [dict keys $used_spares]] {
  puts $record "used $name [dict get $used_spares $name]"
}
puts $record "# ties whose spare pin was freed"
foreach tie_net_name [lsort [dict keys $freed_ties]] {
  puts $record "freed [dict get $freed_ties $tie_net_name]"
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
