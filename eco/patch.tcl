# -----------------------------------------------------------------------------
# patch.tcl : functional ECO edits placed and routed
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
set new_flops  {}
set loose_nets {}
set rewired    0
set removed    0

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  set ::eco_nets($name) [odb::dbNet_create $::block $name]
}

proc eco_new_net {name} {
  return $::eco_nets($name)
}

proc eco_pin_net {name pin} {
  set net [[eco_iterm [eco_inst $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: $name/$pin is unconnected"
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "patch: no port $name"
  }
  return [$bterm getNet]
}

proc eco_cell {name master_name args} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "patch: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $args {
    [eco_iterm $inst $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# A new flop gets its data pin from a rewire, and its clock, scan input and
# scan enable once it is placed
proc eco_flop {name master_name output_net source_kind args} {
  set inst [eco_cell $name $master_name QN $output_net]
  lappend ::new_flops [list $inst $source_kind $args]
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

# An output port without a buffer gets one, so that the port keeps its net
proc eco_drive_port {name net} {
  set port_net [eco_port_net $name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  eco_cell eco_port_[regsub -all {[^A-Za-z0-9_]} $name _] BUFx2_ASAP7_75t_R A $net Y $port_net
  incr ::rewired
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The next stage of a chain: the scan input reached from a net through
# repeaters, or the input of the repeater that drives a scan output
proc next_scan_stage {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_flop $inst]} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
          continue
        }
        dict set seen [$output getName] 1
        foreach bterm [$output getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            return $iterm
          }
        }
        lappend pending $output
      }
    }
  }
  return ""
}

# A removed flop leaves its chain, which closes around it
proc eco_remove_flop {name} {
  set inst [eco_inst $name]
  set scan_in [[eco_iterm $inst SI] getNet]
  set output [[eco_iterm $inst QN] getNet]
  if {$scan_in eq "NULL" || $output eq "NULL"} {
    error "patch: $name is on no chain"
  }
  set next [next_scan_stage $output]
  if {$next eq ""} {
    error "patch: no chain stage after $name"
  }
  $next disconnect
  $next connect $scan_in
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend ::loose_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

proc eco_rename {name new_name} {
  [eco_inst $name] rename $new_name
}

# =============================================================================
# Edits
# =============================================================================

remove_fillers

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
puts "patch: [llength $new_cells] cells added, [llength $new_flops] of them flops, $rewired pins rewired"

# Cells left driving nothing go, back through their inputs. Sequential
# cells, macros and ports stay.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

while {[llength $loose_nets]} {
  set name [lindex $loose_nets end]
  set loose_nets [lrange $loose_nets 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [is_flop $inst] \
          || [string match ICG* [$master getName]] || ![drives_nothing $inst]} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend inputs [[$input getNet] getName]
      }
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend loose_nets {*}$inputs
    break
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "patch: $removed cells removed"

# =============================================================================
# Placement of the new cells
# =============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the centre of the placed pins on its signal nets.
# Cells that see only unplaced cells wait for a later pass.
set core [$block getCoreArea]
set pending $new_cells
set pass 0
while {[llength $pending]} {
  if {[incr pass] > 50} {
    error "patch: [llength $pending] new cells have no placed neighbour"
  }
  set waiting {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net isSpecial] || $pin in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE" && [$other_inst getPlacementStatus] ne "UNPLACED"} {
          lassign [centre $other_inst] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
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
  if {[llength $waiting] == [llength $pending]} {
    error "patch: [llength $pending] new cells have no placed neighbour"
  }
  set pending $waiting
}

# =============================================================================
# Clock, scan chain and scan enable of the new flops
# =============================================================================

proc distance {inst other} {
  lassign [centre $inst] x y
  lassign [centre $other] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# The clock port that a clock net traces back to, through the gates,
# buffers and the root mux's functional input
proc clock_port {net} {
  if {[info exists ::clock_ports([$net getName])]} {
    return $::clock_ports([$net getName])
  }
  set start [$net getName]
  set port ""
  for {set depth 0} {$depth < 32 && $port eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next ""
    foreach pin {CLK A1 A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  set ::clock_ports($start) $port
  return $port
}

# Chains traced from each scan input, with the clock domains of the
# release's chain report
proc chain_flops_from {index} {
  set net [eco_port_net "scan_in\[$index\]"]
  set flops {}
  while {1} {
    set stage [next_scan_stage $net]
    if {$stage eq "" || [[$stage getMTerm] getName] ne "SI"} {
      break
    }
    lappend flops [$stage getInst]
    set net [[[$stage getInst] findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "patch: chain $index does not end"
    }
  }
  return $flops
}

set release_report [open $::env(RELEASE_SCAN)]
set domains [dict create]
foreach line [lrange [split [read $release_report] "\n"] 1 end] {
  if {[llength $line] >= 4} {
    dict set domains [lindex $line 0] [lindex $line 1]
  }
}
close $release_report

set chain_points {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  foreach flop [chain_flops_from $index] {
    lappend chain_points [concat [centre $flop] $index $flop]
  }
}

set enable_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_group_* [$inst getName]]} {
    lappend enable_buffers $inst
  }
}

# The nearest candidate whose net has taken fewer than LIMIT new flops, so
# that a group of new flops spreads over a few enable nets
proc nearest_with_room {inst candidates pin limit} {
  set keyed {}
  foreach candidate $candidates {
    lappend keyed [list [distance $inst $candidate] $candidate]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    set candidate [lindex $item 1]
    set net [[$candidate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![info exists ::new_loads($name)] || $::new_loads($name) < $limit} {
      incr ::new_loads($name)
      return $candidate
    }
  }
  return ""
}

# Clock source and domain of each new flop
set sources [dict create]
set domain_flops [dict create]
foreach entry $new_flops {
  lassign $entry inst source_kind source
  if {$source_kind eq "port"} {
    set source_net [eco_port_net [lindex $source 0]]
  } else {
    set source_net [eco_pin_net {*}$source]
  }
  set domain [clock_port $source_net]
  if {$domain eq ""} {
    error "patch: no clock port behind [$source_net getName] for [$inst getName]"
  }
  dict lappend sources [$source_net getName] $inst
  dict incr domain_flops $domain
  set flop_domain([$inst getName]) $domain
}

# =============================================================================
# Scan chains and scan enable of the new flops
# =============================================================================

# A new flop goes into a chain of its clock domain ahead of its nearest
# chained flop. A chain takes at most 40 new flops, which keeps the chains
# within about 5% of their lengths, while the scan wires stay short and off
# the clock trunks. A share of the domain's new flops is allowed where that
# is more.
set added_to_chain [dict create]
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set domain $flop_domain([$inst getName])
  set chains [llength [lsearch -all [dict values $domains] $domain]]
  set share [expr {max(40, ([dict get $domain_flops $domain] + $chains - 1) / max(1, $chains))}]
  lassign [centre $inst] x y
  set next ""
  set next_distance 0
  foreach point $chain_points {
    lassign $point flop_x flop_y index flop
    if {[dict get $domains $index] ne $domain} {
      continue
    }
    if {[dict exists $added_to_chain $index] && [dict get $added_to_chain $index] >= $share} {
      continue
    }
    set flop_distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$next eq "" || $flop_distance < $next_distance} {
      set next $flop
      set next_index $index
      set next_distance $flop_distance
    }
  }
  if {$next eq ""} {
    error "patch: no chain in clock domain '$domain' for [$inst getName]"
  }
  set index $next_index
  set scan_input [$next findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  $scan_input connect [[$inst findITerm QN] getNet]
  lappend chain_points [list $x $y $index $inst]
  dict incr added_to_chain $index

  set enable_buffer [nearest_with_room $inst $enable_buffers Y 16]
  if {$enable_buffer eq ""} {
    error "patch: no scan enable buffer for [$inst getName]"
  }
  [$inst findITerm SE] connect [[$enable_buffer findITerm Y] getNet]
}
dict for {index count} $added_to_chain {
  puts "patch: chain $index ([dict get $domains $index]) takes $count new flops"
}

# =============================================================================
# Clock leaves of the new flops
# =============================================================================

# New flops get leaf buffers of their own, so that the old leaves keep their
# loads and arrivals. The flops of one clock source are split into compact
# groups no larger than the tree's typical leaf, and each group's buffer, the
# tree's largest cell, hangs on the input net of the nearest old leaf, which
# gives the new leaf its siblings' arrival. A parent net takes one new leaf
# at most, so that its old leaves slow down little.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
        continue
      }
      dict set seen [$output getName] 1
      set flops 0
      foreach load [$output getITerms] {
        if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
          incr flops
        }
      }
      if {$flops > 0} {
        lappend leaves [list $inst $flops]
      }
      lappend pending $output
    }
  }
  return $leaves
}

proc split_group {flops limit} {
  if {[llength $flops] <= $limit} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex [centre $flop] 0}]
  set ys [lmap flop $flops {lindex [centre $flop] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed [lmap flop $flops {list [lindex [centre $flop] $axis] $flop}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_group [lrange $sorted $half end] $limit]]
}

set clock_leaves {}
set leaf_number 0
dict for {source_name flops} $sources {
  set leaves [tree_leaves [$block findNet $source_name]]
  if {[llength $leaves] == 0} {
    error "patch: the tree of $source_name has no leaf buffer"
  }
  set fanouts [lsort -integer [lmap leaf $leaves {lindex $leaf 1}]]
  set limit [lindex $fanouts [expr {[llength $fanouts] / 2}]]
  foreach group [split_group $flops $limit] {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
      set parent [[[[lindex $leaf 0] findITerm A] getNet] getName]
      if {[info exists parent_taken($parent)]} {
        continue
      }
      lassign [centre [lindex $leaf 0]] leaf_x leaf_y
      set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $leaf_distance < $nearest_distance} {
        set nearest [lindex $leaf 0]
        set nearest_distance $leaf_distance
      }
    }
    if {$nearest eq ""} {
      error "patch: every parent of the tree of $source_name has a new leaf already"
    }
    set parent_taken([[[$nearest findITerm A] getNet] getName]) 1
    set name eco_clock_leaf_$leaf_number
    incr leaf_number
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [eco_cell $name [lindex $::env(CTS_BUFFERS) end] A [[$nearest findITerm A] getNet] Y $net]
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach flop $group {
      [$flop findITerm CLK] connect $net
    }
    lappend clock_leaves $buffer
    puts "patch: clock leaf $name for [llength $group] new flops of $source_name, beside [$nearest getName]"
  }
}

# =============================================================================
# Legalization
# =============================================================================

# Every cell that is neither new nor changed is locked, so that legalization
# moves only the cells of the patch and of its repair
proc legalize_changed {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells $name]
        && [dict get $::cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_changed

# =============================================================================
# Timing of the new cones
# =============================================================================

# Synthesis sized the new cones without wires, and the routed layout's own
# repair can only resize. They are therefore repaired here, like the
# placement stages, on placement estimates with a margin for the routed
# wires, and legalized again before they are routed. Every old cell is held
# do-not-touch meanwhile, and the repair moves no cell and leaves the clock
# tree alone, so that it changes the patch's cells and adds buffers only.
set held {}
foreach inst [$block getInsts] {
  if {([dict exists $cells [$inst getName]] || $inst in $clock_leaves) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin $::env(ECO_PATCH_SETUP_MARGIN) -skip_cell_moves -skip_placing_again \
  -skip_buffer_removal -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max

foreach inst $held {
  $inst setDoNotTouch 0
}
legalize_changed

# =============================================================================
# Routing of the touched nets
# =============================================================================

# A net is routed again when its pins changed or a cell on it moved
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set reroute [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  if {$reroute} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "patch: [dict size $moved] old cells moved, $touched nets to route again"

global_route -end_incremental

set drc_report $::env(STAGE_DIR)/8_patch_drc.rpt
proc route_detail {} {
  detailed_route -output_drc $::drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS)
}
route_detail

set round 0
while {[check_antennas -report_file $::env(STAGE_DIR)/8_patch_antenna.rpt] > 0} {
  if {[incr round] > $::env(ANTENNA_ROUNDS)} {
    error "patch: antenna violations remain after $::env(ANTENNA_ROUNDS) rounds"
  }
  repair_antennas -iterations 5 -ratio_margin 30
  route_detail
}

# =============================================================================
# Fill and results
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "patch: $violations routing violations"
if {$violations > 0} {
  error "patch: $violations violations in the last pass"
}

report_design_area
save_stage 8_patch

# =============================================================================
# Chain report
# =============================================================================

# The chains are traced again from each scan input
set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %8s  %s" chain domain length "first flop"]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set flops [chain_flops_from $index]
  puts $report [format "%-6d %-10s %8d  %s" $index [dict get $domains $index] [llength $flops] \
                  [[lindex $flops 0] getName]]
}
close $report

puts "patch: $rewired pins rewired, [llength $new_cells] cells added ([llength $new_flops] flops),\
      $removed removed, [dict size $moved] moved, $touched nets routed again"
