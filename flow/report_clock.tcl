# -----------------------------------------------------------------------------
# report_clock.tcl : insertion delay and skew per gate and corner
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scenes.tcl
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
define_scenes $::env(TIMED_MODES)
reread_constraints $::env(TIMED_MODES)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers and the gates below it,
# stopping at the gates listed
proc clock_sinks {net {stops {}}} {
  set sinks {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $stops} {
        continue
      }
      if {[is_gate $inst]} {
        if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
          continue
        }
      } elseif {[is_register $inst]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend open [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Early and late rising arrival of the clock at a pin
proc arrival {iterm scene} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [[$iterm getInst] getName]: $text"
  }
  return [list $early $late]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock pins of the registers that drive output ports, traced back through
# buffers and logic
proc output_registers {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![port_matches [$bterm getName] $patterns]} {
      continue
    }
    set open [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $open]} {incr depth} {
      set next {}
      foreach net $open {
        if {[set inst [driver_inst $net]] eq ""} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] [$inst findITerm CLK]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set open $next
    }
  }
  return [dict values $found]
}

# Clock pins of the registers that input ports reach through logic
proc input_registers {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![port_matches [$bterm getName] $patterns]} {
      continue
    }
    set open [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $open]} {incr depth} {
      set next {}
      foreach net $open {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            if {![[$inst getMaster] isBlock]} {
              dict set found [$inst getName] [$inst findITerm CLK]
            }
          } elseif {[set net_out [output_net $inst]] ne "NULL"} {
            lappend next $net_out
          }
        }
      }
      set open $next
    }
  }
  return [dict values $found]
}

proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Groups of clock pins
# =============================================================================

set root_net [output_net [$block findInst u_core_clock_mux/u_mux]]

# Regional gates are the gates clocked from the root net through buffers
set gates {}
set open [list $root_net]
while {[llength $open]} {
  set net [lindex $open 0]
  set open [lrange $open 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst]} {
      continue
    }
    if {[is_gate $inst]} {
      if {[string match */u_icg [$inst getName]] && [string first . [$inst getName]] < 0
          || [string match gen_iterator* [$inst getName]]} {
        lappend gates [$inst getName]
      }
      continue
    }
    lappend open [output_net $inst]
  }
}
set gates [lsort $gates]

# Every group but the last three is part of the core_clk skew
set groups {}
foreach gate $gates {
  dict set groups "$gate registers" {}
  dict set groups "$gate SRAMs" {}
  foreach iterm [clock_sinks [output_net [$block findInst $gate]]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups "$gate SRAMs" $iterm
    } else {
      dict lappend groups "$gate registers" $iterm
    }
  }
}
dict set groups "ungated registers" [clock_sinks $root_net $gates]
set skew_groups [dict keys $groups]
dict set groups "gate clock pins" [lmap gate $gates { [$block findInst $gate] findITerm CLK }]
set enable_pins {}
foreach gate $gates {
  set driver [[[$block findInst $gate] findITerm ENA] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      lappend enable_pins [[$iterm getInst] findITerm CLK]
    }
  }
}
dict set groups "gate enable registers" $enable_pins
dict set groups "hostwr_ output registers"  [output_registers hostwr_*]
dict set groups "readreq_ output registers" [output_registers readreq_*]
dict set groups "other output registers"    [output_registers {reply_ready descreq_*}]
dict set groups "core input registers" \
  [input_registers {reply_* descrsp_* readreq_ready hostwr_credit descreq_ready}]
dict set groups "reg_clk registers" [clock_sinks [output_net [$block findInst u_reg_clock_mux/u_mux]]]

# =============================================================================
# Insertion delay and skew
# =============================================================================

puts $report "Clock insertion delay at the register clock pins in ps, estimated wires."
puts $report "mid is the mean of the early and late arrival; late includes the 5% derate."
puts $report "offset is the largest distance of a pin from the mean over the core_clk registers."
puts $report ""

foreach corner $::env(CORNERS) {
  set scene func_$corner
  set mids {}
  set lates {}
  set domain {}
  set registers {}
  dict for {name pins} $groups {
    dict set mids $name {}
    dict set lates $name {}
    foreach iterm $pins {
      lassign [arrival $iterm $scene] early late
      dict lappend mids $name [expr {($early + $late) / 2.0}]
      dict lappend lates $name $late
    }
    if {$name in $skew_groups} {
      lappend domain {*}[dict get $mids $name]
      if {![string match "* SRAMs" $name]} {
        lappend registers {*}[dict get $mids $name]
      }
    }
  }
  set core_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

  puts $report "Corner $corner (scene $scene)"
  puts $report [format "  %-30s %6s %8s %8s %8s %8s %8s %8s" \
    group pins "min mid" "mean mid" "max mid" spread offset "max late"]
  dict for {name values} $mids {
    if {![llength $values]} {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {max($core_mean - [lindex $values 0], [lindex $values end] - $core_mean)}]
    puts $report [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $values] \
      [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
      $offset [tcl::mathfunc::max {*}[dict get $lates $name]]]
  }
  set domain [lsort -real $domain]
  puts $report [format "  core_clk register mean %.1f ps, skew over every register and SRAM %.1f ps (%.1f to %.1f)" \
    $core_mean [expr {[lindex $domain end] - [lindex $domain 0]}] [lindex $domain 0] [lindex $domain end]]
  puts $report ""
}

# =============================================================================
# Slack per mode and corner
# =============================================================================

puts $report "Worst slack and total negative slack in ps, estimated wires."
puts $report [format "  %-12s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach mode $::env(TIMED_MODES) {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene ${mode}_$corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $report [format "  %-12s %10.1f %10.1f %10.1f %10.1f" ${mode}_$corner {*}$figures]
  }
}

close $report
