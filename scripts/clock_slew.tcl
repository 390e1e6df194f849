# -----------------------------------------------------------------------------
# clock_slew.tcl : slew at every clock network pin against the SDC limit
# -----------------------------------------------------------------------------

# The limit must come from the constraints read below, never from the session
unset -nocomplain ::clock_transition
source [file join [file dirname [info script]] sta_open.tcl]

set mode   $::env(CHECK_MODE)
set errors {}

# =============================================================================
# Limit
# =============================================================================

set limit ""
if {![info exists ::clock_transition]} {
  lappend errors "[file tail $::env(CHECK_SDC)] sets no clock_transition"
} elseif {![string is double -strict $::clock_transition] || $::clock_transition <= 0} {
  lappend errors "clock_transition in [file tail $::env(CHECK_SDC)] is not a positive number: '$::clock_transition'"
} else {
  set limit $::clock_transition
}

# A layout is judged on its extracted wires only
if {$::parasitics eq "placement estimate"} {
  lappend errors "no extracted parasitics for [file tail $::env(CHECK_DESIGN)]"
}

# =============================================================================
# Clock network
# =============================================================================

proc pin_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[$master isSequential]} {
    return register
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return mux
}

# Net at a clock's source, a port or a cell pin
proc source_net {source} {
  set name [get_full_name $source]
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set iterm [sta::sta_to_db_pin $source]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Input and output pins from the source net down to the register and SRAM
# clock pins, each with its class
proc network_pins {net} {
  set pins {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open end]
    set open [lrange $open 0 end-1]
    if {$net eq "NULL" || [info exists ::visited($net)]} {
      continue
    }
    set ::visited($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set class  [pin_class $master]
      lappend pins [list $iterm $class]
      if {$class in {register sram}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins [list $output $class]
          lappend open [$output getNet]
        }
      }
    }
  }
  return $pins
}

set pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [source_net $source]
    if {$net eq "NULL"} {
      lappend errors "[get_name $clock]: no net at [get_full_name $source]"
      continue
    }
    lappend pins {*}[network_pins $net]
  }
}
if {![llength $pins]} {
  lappend errors "no clock network in $mode mode"
}

# =============================================================================
# Slew
# =============================================================================

set classes {buffer inverter gate mux register sram}
foreach class $classes {
  dict set worst $class [list 0 0.0 ""]
}
set worst_slew 0.0
set worst_pin  ""
set over       {}
foreach entry $pins {
  lassign $entry iterm class
  set pin  [sta::db_to_sta_pin $iterm]
  set name [get_full_name $pin]
  if {![llength [get_property $pin clocks]]} {
    lappend errors "$name: no clock arrives"
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
    lappend errors "$name: no slew"
    continue
  }
  lassign [dict get $worst $class] count class_slew class_pin
  incr count
  if {$slew > $class_slew} {
    set class_slew $slew
    set class_pin  $name
  }
  dict set worst $class [list $count $class_slew $class_pin]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  $name
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $name $slew]
  }
}

# =============================================================================
# Result
# =============================================================================

set out [result_file]
set shown [expr {$limit eq "" ? "none" : "$limit ps"}]
puts $out "clock network slew at the $::corner corner, $mode mode, $::parasitics, limit $shown"
puts $out ""
puts $out [format "%-10s %7s %10s  %s" class pins "worst ps" "worst pin"]
foreach class $classes {
  lassign [dict get $worst $class] count class_slew class_pin
  puts $out [format "%-10s %7d %10.1f  %s" $class $count $class_slew $class_pin]
}
puts $out ""
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  lassign $entry name slew
  puts $out [format "over: %-50s %7.1f ps" $name $slew]
}
foreach error [lrange $errors 0 19] {
  puts $out "error: $error"
}
if {[llength $errors] > 20} {
  puts $out "error: [expr {[llength $errors] - 20}] more"
}

set verdict [expr {[llength $errors] || [llength $over] ? "FAIL" : "PASS"}]
set line [format "%s clock_slew %s %s: worst %.1f ps at %s, limit %s, %d of %d clock pins over, %s" \
  $verdict $mode $::corner $worst_slew $worst_pin $shown [llength $over] [llength $pins] $::parasitics]
if {[llength $errors]} {
  set count [llength $errors]
  append line [format ", %d error%s (%s)" $count [expr {$count == 1 ? "" : "s"}] [lindex $errors 0]]
}
puts $out $line
close $out
puts $line
