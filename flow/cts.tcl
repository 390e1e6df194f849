# -----------------------------------------------------------------------------
# cts.tcl : clock trees, trunk rules and timing repair
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
read_db $::env(STAGE_IN)

# The trees are built on the functional clocks alone. Shift mode joins for
# the repair, when scan_clk reaches the same trees through the root muxes.
define_scenes func
source $::env(RC_FILE)

# The tree is estimated on the router's clock layers and by the extraction
# rules. On the placement estimate alone its long wires were up to 6 ps a
# stage slower than extracted, so the builder padded the other branches to
# meet them, and the padded branches came last once routed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

set block [ord::get_db_block]

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc load_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The database counts a clock gate as sequential, for its latch
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![is_gate $inst] && ([$master isSequential] || [$master isBlock])}]
}

# Clock gates that a net reaches through buffers and inverters
proc gates_below {net} {
  set gates {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach inst [load_insts $net] {
      if {[is_gate $inst]} {
        lappend gates $inst
      } elseif {![is_register $inst] && [set next [output_net $inst]] ne "NULL"} {
        lappend open $next
      }
    }
  }
  return $gates
}

# Register and SRAM clock pins that a net reaches without passing a gate
proc pins_below {net} {
  set pins {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_register $inst]} {
        lappend pins $load
      } elseif {![is_gate $inst] && [set next [output_net $inst]] ne "NULL"} {
        lappend open $next
      }
    }
  }
  return $pins
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean of the early and late rising arrival at a pin
proc arrival {iterm {scene func_slow}} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock at [[$iterm getInst] getName]"
  }
  return [expr {($early + $late) / 2.0}]
}

# A chain of clock buffers from a net to a load pin, evenly spaced on the way
# from the start point to the pin
proc buffer_chain {name from_net iterm stages master x0 y0} {
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] - [um 3]}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set cells {}
  set net $from_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_$stage]
    move_to $cell [expr {$x0 + ($x1 - $x0) * $stage / $stages}] [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_$stage]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  $iterm disconnect
  $iterm connect $net
  return $cells
}

proc remove_chain {cells iterm} {
  set net [input_net [lindex $cells 0]]
  foreach cell $cells {
    set output [output_net $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  $iterm connect $net
}

# Clock pins of the registers below a net, through buffers and gates
proc register_pins {net} {
  set pins {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_register [$load getInst]]} {
        lappend pins $load
      } elseif {[set next [output_net [$load getInst]]] ne "NULL"} {
        lappend open $next
      }
    }
  }
  return $pins
}

# Mean arrival over a sample of pins
proc mean_arrival {pins scene} {
  set step [expr {max(1, [llength $pins] / 300)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  set sum 0.0
  foreach pin $sample {
    set sum [expr {$sum + [arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $sample]}]
}

# =============================================================================
# Root mux and clock gates
# =============================================================================

# The mux stays at the core_clk entry on the east edge
set root_mux  [$block findInst u_core_clock_mux/u_mux]
set clock_pin [[$block findBTerm core_clk] getBBox]
set core      [$block getCoreArea]
move_to $root_mux [expr {[$core xMax] - [um 1]}] [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0}]

# The port repair gives scan_clk its smallest buffer, and in shift mode that
# buffer's delay adds to every core_clk sink, so it takes the root buffer's
# cell and is kept from later resizing.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
    set_dont_touch [get_cells [$inst getName]]
    puts "scan_clk port buffer [$inst getName] set to $::env(CTS_ROOT_BUFFER)"
  }
}

# Regional gates hang on the trunk from the root mux. Below them, a gate whose
# own branch reaches a macro clock pin is an SRAM gate, and any other is a
# fine gate on a register bank.
set regional_gates [gates_below [output_net $root_mux]]
set memory_gates {}
set fine_gates {}
set open $regional_gates
while {[llength $open]} {
  set below [gates_below [output_net [lindex $open 0]]]
  set open [concat [lrange $open 1 end] $below]
  foreach gate $below {
    set macro_pins [lmap pin [pins_below [output_net $gate]] {
      if {[[[$pin getInst] getMaster] isBlock]} { set pin } else continue
    }]
    if {[llength $macro_pins]} {
      lappend memory_gates $gate
    } else {
      lappend fine_gates $gate
    }
  }
}
if {![llength $regional_gates]} {
  error "no clock gate on the trunk from [$root_mux getName]"
}
puts [format "clock gates: %d regional, %d SRAM, %d fine" \
  [llength $regional_gates] [llength $memory_gates] [llength $fine_gates]]

# Host write output registers, traced back from the ports through buffers
set output_registers {}
foreach bterm [$block getBTerms] {
  if {![string match hostwr_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend output_registers $inst
      break
    }
    set net [input_net $inst]
  }
}

# Each regional gate at the centroid of the registers and SRAMs below it,
# except the gate of the host write output registers, which stands beside
# those registers
foreach gate $regional_gates {
  set sinks [lmap pin [register_pins [output_net $gate]] { $pin getInst }]
  set outputs [lmap inst $output_registers { if {$inst in $sinks} { set inst } else continue }]
  if {[llength $outputs] > [llength $output_registers] / 2} {
    set place [centre $output_registers]
  } else {
    set place [centre $sinks]
  }
  move_to $gate {*}$place
  puts [format "%s: %d sinks, placed at %.1f %.1f um" [$gate getName] [llength $sinks] \
    [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
}

# Each SRAM gate drives a macro clock pin of 25 fF, which the wrapper's cell
# would give an edge of over 100 ps at SS, so it takes a strong cell and
# stands just west of the pin.
foreach gate $memory_gates {
  set pin [lindex [pins_below [output_net $gate]] 0]
  set box [$pin getBBox]
  move_to $gate [expr {[$box xMin] - [um 3]}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  $gate swapMaster [[ord::get_db] findMaster $::env(CTS_MEMORY_GATE_CELL)]
}

# Each fine gate stands at the centroid of its register bank
foreach gate $fine_gates {
  move_to $gate {*}[centre [lmap pin [register_pins [output_net $gate]] { $pin getInst }]]
}

# The mux and the regional and fine gates take the clock cells' flavour and
# strength
$root_mux swapMaster [[ord::get_db] findMaster $::env(CTS_MUX_CELL)]
foreach gate [concat $regional_gates $fine_gates] {
  $gate swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
}

detailed_placement
foreach inst [concat [list $root_mux] $regional_gates $memory_gates $fine_gates] {
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Trees
# =============================================================================

# Each SRAM clock pin is a sink of its region's tree and leads the region's
# registers by CTS_MEMORY_LEAD. The tree builder takes the lead as a negative
# pin latency, builds it as skew within the skew bound and removes it. The
# slew aim at the registers follows the clock-path limit of the constraints.
set memory_pins [lmap pin [register_pins [output_net $root_mux]] {
  if {[[[$pin getInst] getMaster] isBlock]} { set pin } else continue
}]
if {[llength $memory_pins]} {
  set_clock_latency -$::env(CTS_MEMORY_LEAD) [lmap pin $memory_pins { sta::db_to_sta_pin $pin }]
}

clock_tree_synthesis \
  -root_buf   $::env(CTS_ROOT_BUFFER) \
  -buf_list   $::env(CTS_BUFFERS) \
  -max_skew   $::env(CTS_MAX_SKEW) \
  -apply_ndr  none \
  -no_gate_clones \
  -latency_as_skew

detailed_placement
estimate_parasitics -placement

# =============================================================================
# SRAM leads as built
# =============================================================================

# A latency left on a pin would time it as ideal, and its arrival would then
# lie before that of its own regional gate.
foreach gate $regional_gates {
  set pins [register_pins [output_net $gate]]
  set memories [lmap pin $pins { if {$pin in $memory_pins} { set pin } else continue }]
  if {![llength $memories]} {
    continue
  }
  set registers [lmap pin $pins { if {$pin in $memory_pins} continue else { set pin } }]
  set register_mean [mean_arrival $registers func_slow]
  set gate_arrival [arrival [$gate findITerm CLK]]
  foreach pin $memories {
    set memory_arrival [arrival $pin]
    if {$memory_arrival <= $gate_arrival} {
      error "[[$pin getInst] getName]: clock at $memory_arrival ps, before its gate, so a latency is left on the pin"
    }
    puts [format "%s: %.1f ps ahead of the registers of %s" [[$pin getInst] getName] \
      [expr {$register_mean - $memory_arrival}] [$gate getName]]
  }
}

# =============================================================================
# Trunk
# =============================================================================

# Nets from the root mux to the regional gates' clock pins
set trunk {}
foreach gate $regional_gates {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [lsearch -exact $trunk $net] < 0} {
    lappend trunk $net
    set driver [[driver_of $net] getInst]
    if {$driver eq $root_mux} {
      break
    }
    set net [input_net $driver]
  }
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $::env(CTS_TRUNK_LAYERS) [lmap net $trunk { $net getName }]
puts "trunk: [join [lmap net $trunk { $net getName }]]"

# =============================================================================
# Both modes on the built tree
# =============================================================================

# Port budgets now follow the tree through at_mean_arrival, which needs the
# scenes of a mode to exist before its constraints are read again
set ::clock_tree_built 1
define_scenes shift
reread_constraints {func shift}
estimate_parasitics -placement

# =============================================================================
# Shift clock into the register domain
# =============================================================================

# In shift mode scan_clk drives both trees, and the reg_clk tree is far
# shorter than the core_clk tree. Buffers on the scan_clk input of the
# register mux alone bring the two level in shift, so that paths between
# the domains need no hold cells there; functional timing is not touched.
set register_mux  [$block findInst u_reg_clock_mux/u_mux]
set scan_input    [$register_mux findITerm B1]
set core_pins     [register_pins [output_net $root_mux]]
set register_pins [register_pins [output_net $register_mux]]
lassign [location $register_mux] x y

proc shift_gap {} {
  expr {[mean_arrival $::core_pins shift_slow] - [mean_arrival $::register_pins shift_slow]}
}

set gap [shift_gap]
set cells [buffer_chain shift_delay [$scan_input getNet] $scan_input 1 $::env(CTS_DELAY_BUFFER) $x $y]
estimate_parasitics -placement
set stage [expr {$gap - [shift_gap]}]
remove_chain $cells $scan_input
set stages [expr {max(0, round($gap / $stage))}]
if {$stages > 0} {
  buffer_chain shift_delay [$scan_input getNet] $scan_input $stages $::env(CTS_DELAY_BUFFER) $x $y
}
estimate_parasitics -placement
puts [format "shift delay: %d buffers of %.1f ps for a gap of %.1f ps, %.1f ps left" \
  $stages $stage $gap [shift_gap]]

# =============================================================================
# Timing repair
# =============================================================================

# The select inverter of each clock mux is placed beside its mux, once the
# tree builder has placed the register mux. The register mux's inverter was
# left at the core mux, 44 um away, and its smallest cell then slewed 337 ps
# at the mux input against the library's 320.
foreach mux [list $root_mux $register_mux] {
  set select [[driver_of [[$mux findITerm A2] getNet]] getInst]
  move_to $select {*}[location $mux]
}

detailed_placement
estimate_parasitics -placement

keep_port_buffers
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_cts
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(STAGE_DIR)/6_cts.v
