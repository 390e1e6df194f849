# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and the scan enable tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc plain_name {name} {
  return [string map {\\ "" / _ [ _ ] _ . _ $ _} $name]
}

proc new_buffer {name master_name location} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# =============================================================================
# Clock domains
# =============================================================================

# A flop's domain is the clock port that its clock pin traces back to, through
# the regional gates, buffers and the root mux's functional input.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach pin {CLK A1 A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}

# =============================================================================
# Chains
# =============================================================================

# Chains go to domains by their share of the flops, at least one each
set chain_count $::env(SCAN_CHAINS)
set total 0
dict for {domain flops} $domains {
  if {$domain eq ""} {
    error "scan_stitch: [llength $flops] scan flops with no clock port"
  }
  incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
  dict set shares $domain $share
  incr given $share
}
while {$given < $chain_count} {
  set best ""
  set best_length 0
  dict for {domain flops} $domains {
    set length [expr {[llength $flops] / double([dict get $shares $domain])}]
    if {$length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  dict incr shares $best
  incr given
}

# Flops of a domain in a snake over horizontal bands, cut into equal pieces
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [xy $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Each chain ends on the flop of its domain nearest to its scan_out pin, so
# that the output path stays short whatever the snake leaves at the end.
proc nearest_flop {flops port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [xy $flop] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# The reg_clk chains come last, so that constraints/func.sdc can time their
# scan outputs against reg_clk by index
set domain_order [lsort -command {apply {{a b} {expr {($a eq "reg_clk") - ($b eq "reg_clk")}}}} [dict keys $domains]]
if {[lindex $domain_order end] ne "reg_clk" || [dict get $shares reg_clk] != 1} {
  error "scan_stitch: expected one reg_clk chain, found domains $domain_order"
}

set band [ord::microns_to_dbu 10.0]
set chains {}
set index 0
foreach domain $domain_order {
  set flops [dict get $domains $domain]
  set pieces [dict get $shares $domain]
  set tails {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set tail [nearest_flop $flops "scan_out\[[expr {$index + $piece}]\]"]
    set flops [lreplace $flops [lsearch -exact $flops $tail] [lsearch -exact $flops $tail]]
    lappend tails $tail
  }

  set ordered [snake_order $flops $band]
  set start 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {int(round(($piece + 1) * [llength $ordered] / double($pieces)))}]
    lappend chains [list $domain [concat [lrange $ordered $start [expr {$end - 1}]] [lindex $tails $piece]]]
    set start $end
    incr index
  }
}

# Scan outputs lose their tie and get a buffer from the chain's last flop
proc drive_port {port_name from_net index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net   [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      odb::dbInst_destroy $driver
    }
  }
  set core [$block getCoreArea]
  set buffer [new_buffer scan_out_buffer_$index $::env(SCAN_BUFFER) \
                [list [expr {[$core xMax] - [ord::microns_to_dbu 1.0]}] [[$bterm getBBox] yMin]]]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
}

set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %8s  %s" chain domain length "first flop"]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  drive_port "scan_out\[$index\]" $previous $index
  puts $report [format "%-6d %-10s %8d  %s" $index $domain [llength $flops] [[lindex $flops 0] getName]]
  incr index
}
close $report

# Tie cells left without loads go
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# =============================================================================
# Scan enable tree
# =============================================================================

# Groups of flops along each chain get a buffer at their centre, each chain a
# buffer over its groups, and the port a root buffer over the chains and the
# clock gates' test enables.
proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [xy $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set port_net  [[$block findBTerm scan_en] getNet]
set root_net  [odb::dbNet_create $block scan_enable_root]
set chain_buffers {}
set index 0
foreach chain $chains {
  set flops [lindex $chain 1]
  set chain_net [odb::dbNet_create $block scan_enable_chain_$index]
  set group_buffers {}
  for {set start 0} {$start < [llength $flops]} {incr start $::env(SCAN_GROUP_SIZE)} {
    set group [lrange $flops $start [expr {$start + $::env(SCAN_GROUP_SIZE) - 1}]]
    set group_index [llength $group_buffers]
    set group_net [odb::dbNet_create $block scan_enable_group_${index}_$group_index]
    foreach flop $group {
      set iterm [$flop findITerm SE]
      $iterm disconnect
      $iterm connect $group_net
    }
    set buffer [new_buffer scan_enable_group_${index}_$group_index $::env(SCAN_BUFFER) [centre $group]]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $group_net
    lappend group_buffers $buffer
  }
  set buffer [new_buffer scan_enable_chain_$index $::env(SCAN_BUFFER) [centre $group_buffers]]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $chain_net
  lappend chain_buffers $buffer
  incr index
}

foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set core [$block getCoreArea]
set root [new_buffer scan_enable_root $::env(SCAN_BUFFER) \
            [list [expr {[$core xMax] - [ord::microns_to_dbu 1.0]}] [[[$block findBTerm scan_en] getBBox] yMin]]]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

puts "scan_stitch: [llength $chains] chains, [llength $chain_buffers] chain buffers"
