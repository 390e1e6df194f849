# -----------------------------------------------------------------------------
# report_clock_regions.tcl : clock insertion and skew by region and gate
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# One mode and one corner a session, as sign-off times them
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SPEF_FILE)

set block  [ord::get_db_block]
set mode   $::env(MODE)
set corner $::env(CORNER)
set memory_lead $::env(CTS_MEMORY_LEAD)

# =============================================================================
# Clock pins by region
# =============================================================================

# Name of a region after its gate: u_tables_gate/u_icg is tables,
# gen_iterator[0].u_iterator_gate/u_icg is iterator[0], and
# u_descriptor_fetch.u_response_gate/u_icg is descriptor_fetch.response
proc region_name {gate} {
  set name [string map {\\ ""} [file dirname $gate]]
  if {[regexp {^gen_\w+(\[\d+\])\.u_(\w+)_gate$} $name -> index base]} {
    return $base$index
  }
  set parts [lmap part [split $name .] { regsub {^u_} $part "" }]
  return [regsub {_gate$} [join $parts .] ""]
}

# Register and SRAM clock pins below a clock port, each with its region: the
# tree is followed through every cell but registers, and a clock gate on the
# trunk starts a region. Gates below a region (SRAM and fine gates) stay in
# it and are counted in gate_counts. The regional gates' clock pins are kept
# in gate_pins.
proc trace_sinks {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set sinks {}
  set open [list [list [$bterm getNet] ungated]]
  set seen [dict create]
  while {[llength $open]} {
    lassign [lindex $open 0] net region
    set open [lrange $open 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]]} {
        if {$pin ne "CLK"} {
          error "$port reaches [$inst getName]/$pin"
        }
        set gate_region $region
        if {$region eq "ungated"} {
          set gate_region [region_name [$inst getName]]
          dict set ::gate_pins $gate_region [list [$inst getName] $iterm]
        } else {
          dict incr ::gate_counts $region
        }
        lappend open [list [[$inst findITerm GCLK] getNet] $gate_region]
      } elseif {[$master isBlock] || [$master isSequential]} {
        if {$pin ni {CLK clk}} {
          error "$port reaches the data pin [$inst getName]/$pin"
        }
        lappend sinks [list $iterm $region [$master isBlock]]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend open [list [$output getNet] $region]
          }
        }
      }
    }
  }
  return $sinks
}

# Registers that drive the output ports of a pattern, through buffers
proc output_registers {pattern} {
  set registers {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        dict set registers [$driver getName] 1
        break
      }
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return [dict keys $registers]
}

set ::gate_pins [dict create]
set ::gate_counts [dict create]
set sinks [trace_sinks core_clk]
set register_sinks [trace_sinks reg_clk]

# =============================================================================
# Arrivals
# =============================================================================

# Early and late rising arrival at a pin, in ps
proc arrival {iterm} {
  set pin   [sta::db_to_sta_pin $iterm]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  return [list $early $late]
}

set groups [dict create]
foreach region [concat [lsort [dict keys $::gate_pins]] ungated] {
  dict set groups $region {}
}
set by_instance [dict create]
set srams {}
foreach sink $sinks {
  lassign $sink iterm region is_sram
  set figures [concat [arrival $iterm] $is_sram]
  dict lappend groups $region $figures
  dict lappend groups "whole domain" $figures
  dict set by_instance [[$iterm getInst] getName] $figures
  if {$is_sram} {
    lappend srams [list [[$iterm getInst] getName] $region {*}[lrange $figures 0 1]]
  }
}
foreach prefix {hostwr_ readreq_} {
  set figures {}
  foreach name [output_registers ${prefix}*] {
    if {![dict exists $by_instance $name]} {
      error "the $prefix output register $name is not on the core_clk tree"
    }
    lappend figures [dict get $by_instance $name]
  }
  dict set groups "${prefix} output flops" $figures
}
set register_tree {}
foreach sink $register_sinks {
  lappend register_tree [concat [arrival [lindex $sink 0]] [lindex $sink 2]]
}

# Sinks, SRAMs, early min, late min, late max, skew, skew with derates and
# skew with each SRAM's late arrival moved later by its lead
proc summary {figures} {
  if {![llength $figures]} {
    return {0 0 - - - - - -}
  }
  set earlies [lmap item $figures { lindex $item 0 }]
  set lates   [lmap item $figures { lindex $item 1 }]
  set leads   [lmap item $figures { expr {[lindex $item 1] + [lindex $item 2] * $::memory_lead} }]
  set count_srams [tcl::mathop::+ {*}[lmap item $figures { lindex $item 2 }]]
  set early_min [tcl::mathfunc::min {*}$earlies]
  set late_min  [tcl::mathfunc::min {*}$lates]
  set late_max  [tcl::mathfunc::max {*}$lates]
  set lead_skew [expr {[tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads]}]
  return [list [llength $figures] $count_srams \
    [format %.1f $early_min] [format %.1f $late_min] [format %.1f $late_max] \
    [format %.1f [expr {$late_max - $late_min}]] [format %.1f [expr {$late_max - $early_min}]] \
    [format %.1f $lead_skew]]
}

# =============================================================================
# Report
# =============================================================================

set path $::env(REPORT_FILE)
set first [expr {![file exists $path] || [file size $path] == 0}]
set report [open $path a]
set rule [string repeat = 100]

if {$first} {
  puts $report "# $rule"
  puts $report "# Clock tree of $::env(DESIGN_TOP) by region and gate"
  puts $report "# Generated by flow/report_clock_regions.tcl"
  puts $report "# Database   $::env(STAGE_IN)"
  puts $report "# Parasitics $::env(SPEF_FILE)"
  puts $report "# $rule"
  puts $report ""
  puts $report "Arrivals of the rising clock edge at the register and SRAM clock pins are in ps, from the extracted"
  puts $report "parasitics, with one mode and one corner a session. Late arrivals carry the late derate of the"
  puts $report "constraints and early arrivals the early derate. Insertion is the late arrival, skew is the spread"
  puts $report "of late arrivals, and the skew with derates is the latest late arrival less the earliest early"
  puts $report "arrival. Gate is the late arrival at the clock pin of the region's gate. The slow corner takes"
  puts $report "the SS libraries and the fast corner the FF libraries. The reg_clk tree is listed for comparison"
  puts $report "and is not part of the core_clk domain. Gates counts the SRAM and fine clock gates below a regional"
  puts $report "gate. The skew with lead takes each SRAM clock pin $::memory_lead ps later, as the tree builder balances it,"
  puts $report "and the tree's skew bound of $::env(CTS_MAX_SKEW) ps applies to it in each region."
}

set clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set columns "%-26s %-42s %7s %5s %6s %5s %9s %9s %9s %7s %12s %9s"
puts $report ""
puts $report "# [string repeat - 100]"
puts $report "# Mode $mode, corner $corner: $clock through the core_clk tree"
puts $report "# [string repeat - 100]"
puts $report ""
puts $report [format $columns Group "Gate instance" "Gate" Gates Sinks SRAMs "Early min" "Late min" "Late max" Skew \
  "With derates" "With lead"]
set worst_region ""
set worst_lead_skew 0
dict for {name figures} $groups {
  set gate_instance -
  set gate_arrival -
  set gate_count -
  if {[dict exists $::gate_pins $name]} {
    lassign [dict get $::gate_pins $name] gate_instance gate_iterm
    set gate_arrival [format %.1f [lindex [arrival $gate_iterm] 1]]
    set gate_count [expr {[dict exists $::gate_counts $name] ? [dict get $::gate_counts $name] : 0}]
  }
  if {$name eq "whole domain"} {
    set domain [summary $figures]
    continue
  }
  set figures [summary $figures]
  puts $report [format $columns $name $gate_instance $gate_arrival $gate_count {*}$figures]
  if {![string match "* output flops" $name] && [lindex $figures end] ne "-" && [lindex $figures end] > $worst_lead_skew} {
    set worst_region $name
    set worst_lead_skew [lindex $figures end]
  }
}
puts $report [format $columns "whole domain" - - - {*}$domain]
puts $report [format $columns "reg_clk tree" - - - {*}[summary $register_tree]]

puts $report ""
puts $report "SRAM clock pins"
puts $report [format "  %-42s %-10s %9s %9s" Instance Region Early Late]
foreach sram [lsort -index 0 $srams] {
  lassign $sram name region early late
  puts $report [format "  %-42s %-10s %9.1f %9.1f" $name $region $early $late]
}

lassign $domain count count_srams early_min late_min late_max skew
set line [format "Summary %-5s %-4s: %d sinks (%d SRAMs), insertion %s ps, skew %s ps (core_clk limits %s and %s ps)" \
  $mode $corner $count $count_srams $late_max $skew $::env(INSERTION_LIMIT_PS) $::env(SKEW_LIMIT_PS)]
set region_line [format "Regions %-5s %-4s: widest skew with lead %s ps, in %s (tree bound %s ps)" \
  $mode $corner $worst_lead_skew $worst_region $::env(CTS_MAX_SKEW)]
puts $report ""
puts $report $line
puts $report $region_line
close $report
puts $line
puts $region_line
