# -----------------------------------------------------------------------------
# clock_slew.tcl : slew at every clock tree pin against the SDC limit
# -----------------------------------------------------------------------------

set sdc  $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Clock path limits as the SDC writes them
if {![file readable $sdc]} {
  error "no constraints $sdc"
}
set handle [open $sdc]
set limits {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[regexp {^set_max_transition\s+(.*)$} $line -> arguments] && [string match "*-clock_path*" $arguments]} {
    lappend limits $arguments
  }
}
close $handle

if {![llength $limits]} {
  set line "PASS clock_slew $corner $mode: not limited by the SDC ([file tail $sdc] sets no set_max_transition -clock_path)"
  set out [open $::env(CHECK_RESULT) w]
  puts $out $line
  close $out
  puts $line
  exit 0
}

source [file join [file dirname [info script]] sta_open.tcl]

# Limit value and clock names of one set_max_transition line
proc clock_path_limit {args} {
  set value ""
  set clocks {}
  foreach word $args {
    if {[string match -* $word]} {
      continue
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      foreach clock $word {
        lappend clocks [get_full_name $clock]
      }
    }
  }
  return [list $value $clocks]
}

# Pins of a clock's network from its source port to the register clock pins
proc network_pins {port} {
  set pins {}
  set open [list [[$::block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend open [$output getNet]
        }
      }
    }
  }
  return $pins
}

set errors {}
set out [open $::env(CHECK_RESULT) w]
puts $out "clock pin slew at the $corner corner, $mode mode, $::parasitics"
puts $out [format "%-10s %8s %7s %9s  %s" clock limit pins worst "worst pin"]
set worst_margin 1e30
set summary ""
foreach arguments $limits {
  lassign [eval clock_path_limit $arguments] limit clocks
  if {$limit eq "" || ![llength $clocks]} {
    lappend errors "limit not understood: set_max_transition $arguments"
    continue
  }
  foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {![llength $sources]} {
      lappend errors "$clock has no source port"
      continue
    }
    set worst 0
    set worst_pin ""
    set count 0
    foreach name [network_pins [get_full_name [lindex $sources 0]]] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        lappend errors "$name: no timing pin"
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        lappend errors "$name: no slew"
        continue
      }
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        lappend errors [format "%s: %.1f ps over %s ps" $name $slew $limit]
      }
    }
    if {$count == 0} {
      lappend errors "$clock: no clock pins"
    }
    puts $out [format "%-10s %8s %7d %9.1f  %s" $clock $limit $count $worst $worst_pin]
    if {$limit - $worst < $worst_margin} {
      set worst_margin [expr {$limit - $worst}]
      set summary [format "worst %.1f ps at %s (limit %s ps)" $worst $clock $limit]
    }
  }
}
foreach error [lrange $errors 0 19] {
  puts $out "error: $error"
}
if {[llength $errors] > 20} {
  puts $out "error: [expr {[llength $errors] - 20}] more"
}

set verdict [expr {[llength $errors] ? "FAIL" : "PASS"}]
set line "$verdict clock_slew $corner $mode: $summary, [llength $errors] pins over or unread"
puts $out $line
close $out
puts $line
