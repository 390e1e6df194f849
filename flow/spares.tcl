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

# The register port's flops on reg_clk, past its own root mux, form one more
set register_roots [clock_loads [[$block findBTerm reg_clk] getNet]]
if {[llength $register_roots] != 1} {
  error "spares: reg_clk reaches [llength $register_roots] cells past its buffers, one root mux expected"
}
set register_net [output_net [lindex $register_roots 0]]
lappend regions [list register $register_net [region_flops $register_net]]

# =============================================================================
# Bank sites
# =============================================================================

# Register of a flop, its name without bit index and the suffix of synthesis
proc register_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Distance from each point to the nearest site
proc nearest_distances {points sites} {
  set distances {}
  foreach point $points {
    set best ""
    foreach site $sites {
      set d [distance $point $site]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
    lappend distances $best
  }
  return $distances
}

# Sites among a region's control flops such that each lies within reach of
# one. A site is first put on the flop furthest from every site so far, then
# each site moves to the flop nearest the centroid of the flops that it
# serves, which keeps it on placed logic and off the macros, and any flop
# left out of reach gets a site of its own.
proc bank_sites {points reach} {
  set sites [list [lindex $points 0]]
  while 1 {
    set distances [nearest_distances $points $sites]
    set worst [tcl::mathfunc::max {*}$distances]
    if {$worst <= $reach} {
      break
    }
    lappend sites [lindex $points [lsearch -exact $distances $worst]]
  }

  for {set round 0} {$round < 4} {incr round} {
    set members [lrepeat [llength $sites] {}]
    foreach point $points {
      set best 0
      for {set index 1} {$index < [llength $sites]} {incr index} {
        if {[distance $point [lindex $sites $index]] < [distance $point [lindex $sites $best]]} {
          set best $index
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    foreach site $sites group $members {
      if {![llength $group]} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set centroid [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set best [lindex $group 0]
      foreach point $group {
        if {[distance $point $centroid] < [distance $best $centroid]} {
          set best $point
        }
      }
      lappend moved $best
    }
    set sites $moved
    while 1 {
      set distances [nearest_distances $points $sites]
      set worst [tcl::mathfunc::max {*}$distances]
      if {$worst <= $reach} {
        break
      }
      lappend sites [lindex $points [lsearch -exact $distances $worst]]
    }
  }
  return $sites
}

# A control flop belongs to a register of at most SPARE_CONTROL_BITS bits:
# state, valid, count and pointer registers, where an ECO lands, rather than
# the wide data and address banks.
set register_bits [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict incr register_bits [register_name $inst]
  }
}
set reach [um $::env(SPARE_REACH)]

# =============================================================================
# Banks
# =============================================================================

# The inputs of each spare are tied low by one tie cell of its own, so a spare
# taken into use frees its pins from that net one at a time. The spares, their
# ties and the tie nets are dont_touch except the flops, because a dont_touch
# sink stops the tree builder. The flops take the region's clock. The clock
# gate's clock is tied as well, so that it is never taken for a gate of the
# tree.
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

# Cells stand in a block of four columns, two rows apart, around the site
set pitch_x [um 2.0]
set pitch_y [um 0.54]
set columns 4
set rows    [expr {([llength $cells] + $columns - 1) / $columns}]
set total_cells 0
set total_ties  0
foreach region $regions {
  lassign $region label clock_net flops
  if {![llength $flops]} {
    puts "spares: region $label has no flops, no bank"
    continue
  }
  set control {}
  foreach inst $flops {
    if {[dict get $register_bits [register_name $inst]] <= $::env(SPARE_CONTROL_BITS)} {
      lappend control [centre $inst]
    }
  }
  if {![llength $control]} {
    lappend control [centre [lindex $flops [expr {[llength $flops] / 2}]]]
  }
  set bank 0
  foreach site [bank_sites $control $reach] {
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
      set tie_net ""
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$flop && $pin eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {$tie_net eq ""} {
          set tie [odb::dbInst_create $block $tie_master ${name}_tie]
          $tie setLocation [expr {$x + [$master getWidth]}] $y
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block ${name}_tie]
          [output_iterm $tie] connect $tie_net
          incr total_ties
        }
        $iterm connect $tie_net
      }
      if {$tie_net ne ""} {
        $tie_net setDoNotTouch 1
        $tie setDoNotTouch 1
      }
      if {!$flop} {
        $inst setDoNotTouch 1
      }
      incr total_cells
    }
    puts [format "spares: bank %s_%d of %d cells at %.1f %.1f um, for %d control flops of %d" $label $bank \
      [llength $cells] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [llength $control] [llength $flops]]
    incr bank
  }
}
puts "spares: $total_cells cells and $total_ties tie cells"

global_connect

save_stage 4_spares
