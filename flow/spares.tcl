# -----------------------------------------------------------------------------
# spares.tcl : banks of spare cells in each clock region
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_design $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $inst]}]
}

# Loads of a clock net through buffers and inverters
proc clock_loads {net} {
  set loads {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open end]
    set open [lrange $open 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend open [output_net $inst]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

# Flops below a clock net, through buffers and any gates under it
proc region_flops {net} {
  set flops {}
  foreach inst [clock_loads $net] {
    if {[is_gate $inst]} {
      lappend flops {*}[region_flops [output_net $inst]]
    } elseif {[is_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Clock regions
# =============================================================================

# The root is the first cell past the buffers of the core_clk port, the root
# mux. Each regional gate on the root net, a clock_gate wrapper at the top,
# opens a region. The flops on the root net itself, and those below a unit's
# own gate on it, form the ungated one.
set roots [clock_loads [[$block findBTerm core_clk] getNet]]
if {[llength $roots] != 1} {
  error "spares: core_clk reaches [llength $roots] cells past its buffers, one root mux expected"
}
set root_net [output_net [lindex $roots 0]]

set regions {}
set ungated {}
foreach inst [clock_loads $root_net] {
  set name [string map {\\ ""} [$inst getName]]
  if {[is_gate $inst] && [regexp {^(?:gen_iterator\[(\d+)\]\.)?u_([a-z]+)_gate[./]u_icg$} $name -> index label]} {
    if {$index ne ""} {
      append label _$index
    }
    lappend regions [list $label [output_net $inst] [region_flops [output_net $inst]]]
  } elseif {[is_gate $inst]} {
    lappend ungated {*}[region_flops [output_net $inst]]
  } elseif {[is_flop $inst]} {
    lappend ungated $inst
  }
}
lappend regions [list ungated $root_net $ungated]

# =============================================================================
# Bank sites
# =============================================================================

# A region gets a bank for every SPARE_REGION_FLOPS of its flops or part of
# them. Its flops are cut into that many slices of equal count along the longer
# side of their bounding box, and each bank stands at the flop nearest the
# centroid of its slice, which keeps it on placed logic and off the macros.
proc bank_sites {flops banks} {
  set points [lmap inst $flops { centre $inst }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -index $axis $points]
  set sites {}
  set count [llength $order]
  for {set bank 0} {$bank < $banks} {incr bank} {
    set slice [lrange $order [expr {$bank * $count / $banks}] [expr {($bank + 1) * $count / $banks - 1}]]
    set x 0.0
    set y 0.0
    foreach point $slice {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $slice]}]
    set y [expr {$y / [llength $slice]}]
    set best ""
    foreach point $slice {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$point]
      }
    }
    lappend sites [lrange $best 1 2]
  }
  return $sites
}

# =============================================================================
# Banks
# =============================================================================

# Every input pin is tied low by a tie cell of its own, as the repair wants
# for constant nets, so a spare taken into use frees its pins one at a time.
# The spares, their ties and the tie nets are dont_touch except the flops,
# because a dont_touch sink stops the tree builder. The flops take the
# region's clock. The clock gate's clock is tied as well, so that it is never
# taken for a gate of the tree.
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spares: no tie cell $::env(SPARE_TIE)"
}
set cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![string is integer -strict $count]} {
    error "spares: cannot read $entry"
  }
  regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $master_name -> kind
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $master [string tolower $kind]_$index]
  }
}

# Cells stand in a block of six columns, two rows apart, around the site
set pitch_x [um 2.0]
set pitch_y [um 0.54]
set columns 6
set rows    [expr {([llength $cells] + $columns - 1) / $columns}]
set total_cells 0
set total_ties  0
foreach region $regions {
  lassign $region label clock_net flops
  if {![llength $flops]} {
    puts "spares: region $label has no flops, no bank"
    continue
  }
  set banks [expr {max(1, int(ceil([llength $flops] / double($::env(SPARE_REGION_FLOPS)))))}]
  set bank 0
  foreach site [bank_sites $flops $banks] {
    lassign $site x0 y0
    set position 0
    foreach cell $cells {
      lassign $cell master suffix
      set name spare_${label}_${bank}_$suffix
      set x [expr {$x0 + ($position % $columns - $columns / 2) * $pitch_x}]
      set y [expr {$y0 + ($position / $columns - $rows / 2) * $pitch_y}]
      incr position

      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set flop [is_flop $inst]
      set tie_x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$flop && $pin eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
        $tie setLocation $tie_x $y
        $tie setPlacementStatus PLACED
        set tie_x [expr {$tie_x + [$tie_master getWidth]}]
        set tie_net [odb::dbNet_create $block ${name}_tie_$pin]
        [output_iterm $tie] connect $tie_net
        $iterm connect $tie_net
        $tie_net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr total_ties
      }
      if {!$flop} {
        $inst setDoNotTouch 1
      }
      incr total_cells
    }
    puts [format "spares: bank %s_%d of %d cells at %.1f %.1f um, for %d flops" $label $bank \
      [llength $cells] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [llength $flops]]
    incr bank
  }
}
puts "spares: $total_cells cells and $total_ties tie cells"

global_connect

save_stage 4_spares
