# -----------------------------------------------------------------------------
# clock_skew.tcl : late core_clk leaves of the ECO upsized
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# =============================================================================
# Arrivals at the sinks
# =============================================================================

# New wires of the patch run beside old clock nets, and their coupling slows
# some leaves of trees that the patch never touched. Only the core_clk sinks
# count, found by tracing each clock net back to its port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  set start [$net getName]
  if {[info exists ::ports($start)]} {
    return $::ports($start)
  }
  set port ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    set driver [driver_of $net]
    if {$port ne "" || $driver eq ""} {
      break
    }
    set next ""
    foreach pin {CLK A1 A} {
      set input [[$driver getInst] findITerm $pin]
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
  set ::ports($start) $port
  return $port
}

set spef $::env(STAGE_DIR)/8_clock.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

set earliest ""
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sink ""
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    set sink [$inst findITerm CLK]
  } elseif {[$master isBlock]} {
    set sink [$inst findITerm clk]
  }
  if {$sink eq "" || $sink eq "NULL" || [$sink getNet] eq "NULL"} {
    continue
  }
  set net [$sink getNet]
  if {[clock_port $net] ne "core_clk"} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/[[$sink getMTerm] getName]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_skew: no clock arrival at [$inst getName]"
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $arrival} {
      dict set leaves $leaf $arrival
    }
  }
}
if {$earliest eq "" || [dict size $leaves] == 0} {
  error "clock_skew: no core_clk sink or leaf found"
}

# =============================================================================
# Leaves to upsize
# =============================================================================

# A leaf whose latest sink lies beyond the target skew from the earliest sink
# gets the tree's largest cell. Arrivals are in the libraries' unit, ps.
set target [expr {$earliest + $::env(ECO_SKEW_TARGET)}]
set largest [lindex $::env(CTS_BUFFERS) end]
set upsized {}
set latest 0
dict for {leaf arrival} $leaves {
  set latest [expr {max($latest, $arrival)}]
  set inst [$block findInst $leaf]
  if {$arrival > $target && [[$inst getMaster] getName] ne $largest} {
    lappend upsized $inst
  }
}
puts [format "clock_skew: earliest %.1f ps, latest %.1f ps, %d leaves beyond %.1f ps to upsize" \
        $earliest $latest [llength $upsized] $::env(ECO_SKEW_TARGET)]

if {[llength $upsized] == 0} {
  foreach extension {odb def} {
    set copy $::env(STAGE_DIR)/8_clock.$extension
    file copy -force [file rootname $::env(STAGE_IN)].$extension $copy
    file mtime $copy [clock seconds]
  }
  exit
}

# =============================================================================
# Swap, legalization and routing
# =============================================================================

remove_fillers
global_route -start_incremental

set master [[ord::get_db] findMaster $largest]
foreach inst $upsized {
  puts "clock_skew: [$inst getName] from [[$inst getMaster] getName] to $largest"
  $inst swapMaster $master
}

# Every other cell is locked, so that legalization moves the upsized leaves only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $upsized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach inst $upsized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "clock_skew: $touched nets to route again"

global_route -end_incremental

set drc_report $::env(STAGE_DIR)/8_clock_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "clock_skew: $violations routing violations"
if {$violations > 0} {
  error "clock_skew: $violations violations in the last pass"
}

save_stage 8_clock
