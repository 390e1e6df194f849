# -----------------------------------------------------------------------------
# model_slacks.tcl : worst setup slack of each input, for the model's setup arcs
# -----------------------------------------------------------------------------

# Worst setup slack of each input port that is not a clock source, for each
# edge of the input and each capture clock, over its clocked paths. A path
# under a maximum delay is left out, as the timing model check leaves it out.
# Returns a dictionary port -> edge -> clock -> slack.
proc input_setup_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set slacks [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay max] {
        if {[$end is_path_delay]} {
          continue
        }
        set clock [get_property $end endpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} {
          continue
        }
        set clock [get_name $clock]
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
          error "unparsed slack $slack from $name"
        }
        if {![dict exists $slacks $name $edge $clock] || $slack < [dict get $slacks $name $edge $clock]} {
          dict set slacks $name $edge $clock $slack
        }
      }
    }
  }
  return $slacks
}

# One line a port, edge and clock: port, edge, clock, slack in ps
proc write_slacks {slacks file} {
  set stream [open $file w]
  dict for {port edges} $slacks {
    dict for {edge clocks} $edges {
      dict for {clock slack} $clocks {
        puts $stream [format "%s %s %s %.4f" $port $edge $clock $slack]
      }
    }
  }
  close $stream
}

proc read_slacks {file} {
  set slacks [dict create]
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      close $stream
      error "unparsed line in $file: $line"
    }
    dict set slacks {*}$line
  }
  close $stream
  return $slacks
}
