# -----------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# Analysis switches that the mode's constraints set are no SDC commands, so
# write_sdc leaves them out. Those that the constraints change are kept.
foreach variable [info vars ::sta_*] {
  set default($variable) [set $variable]
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF_FILE)

set switches {}
foreach variable [lsort [info vars ::sta_*]] {
  if {![info exists default($variable)] || $default($variable) ne [set $variable]} {
    lappend switches "set [string trimleft $variable :] [set $variable]"
  }
}

set mode   $::env(MODE)
set corner $::env(CORNER)
set target $::env(HANDOFF_SDC)
set written $target.written
write_sdc -digits 4 $written

set stream [open $written r]
regsub -all {\\\n\s*} [read $stream] " " text
close $stream
file delete $written
set text [string range $text [string first "current_design" $text] end]

# =============================================================================
# Port delays as numbers
# =============================================================================

# A delay that counts from a reference pin becomes a delay from the clock
# edge at the port. An input adds the pin's clock arrival on its own side. An
# output subtracts it on the other side, because its required time counts
# from the capturing clock (early for setup, late for hold).
#
# The flat block also gives each port's worst path the reconvergence credit
# of the clock path that it shares with the reference pin. A delay from the
# port edge gets none, so the credit is taken off each port's delay to keep
# the slack that the mode's own constraints give. A path under a maximum or
# minimum delay (the reset to an output) ignores clock latency and has no
# credit, so it is passed over even where it is the port's worst.
proc reconvergence_credit {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }

  # One path comes for each path group, so the worst is taken
  set worst ""
  foreach end $ends {
    if {[$end is_path_delay]} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return 0.0
  }
  return [sta::time_sta_ui [$worst check_crpr]]
}

set delay_pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set references [dict create]
set credits [dict create input {} output {}]
set commands {}
foreach line [split [string trimright $text] "\n"] {
  if {![regexp $delay_pattern $line -> command direction delay options reference names]} {
    if {[string match "*-reference_pin*" $line]} {
      error "unparsed port delay: $line"
    }
    lappend commands $line
    continue
  }
  set side [expr {[regexp {(^| )-min( |$)} $options] ? "min" : "max"}]
  set clock_side $side
  if {$direction eq "output"} {
    set clock_side [expr {$side eq "max" ? "min" : "max"}]
  }
  set edge [expr {[regexp {(^| )-clock_fall( |$)} $options] ? "fall" : "rise"}]
  set arrival [get_property [get_pins $reference] arrival_${clock_side}_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at reference pin $reference"
  }
  dict set references $reference $clock_side $arrival

  foreach name $names {
    set credit [reconvergence_credit [get_ports $name] $direction $side]
    dict lappend credits $direction $credit
    if {$direction eq "input"} {
      set value [expr {$delay + $arrival - $credit}]
    } else {
      set value [expr {$delay - $arrival - $credit}]
    }
    lappend commands [format "%s %.4f %s \[get_ports {%s}\]" $command $value $options $name]
  }
}
if {![dict size $references]} {
  error "no port delay with a reference pin in $::env(MODE_SDC)"
}

# =============================================================================
# Drivers
# =============================================================================

# Each driving cell is named with its library, so that a session with
# several corners loaded takes the one of this corner.
set driver_pattern {^set_driving_cell -lib_cell (\S+) (.*)$}
set drivers {}
foreach line $commands {
  if {[regexp $driver_pattern $line -> cell rest]} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    set line "set_driving_cell -library $library -lib_cell $cell $rest"
  }
  lappend drivers $line
}
set commands $drivers

# =============================================================================
# File
# =============================================================================

proc credit_range {values} {
  set magnitudes [lmap value $values { expr {abs($value)} }]
  if {![llength $magnitudes] || [tcl::mathfunc::max {*}$magnitudes] == 0} {
    return "none"
  }
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$magnitudes] [tcl::mathfunc::max {*}$magnitudes]]
}

set name [file tail $target]
set rule [string repeat "-" 77]
set stream [open $target w]
puts $stream "# $rule"
puts $stream "# $name : $mode mode at the $corner corner"
puts $stream "# $rule"
puts $stream "# Generated by flow/handoff_sdc.tcl from constraints/$mode.sdc on the final"
puts $stream "# database and its SPEF, with the clock tree built."
puts $stream "#"
puts $stream "# Port delays count from the clock edge at the port. Each holds its budget"
puts $stream "# and the clock arrival at one register of the domain at this corner:"
dict for {reference sides} $references {
  set early [expr {[dict exists $sides min] ? [format %.4f [dict get $sides min]] : "-"}]
  set late  [expr {[dict exists $sides max] ? [format %.4f [dict get $sides max]] : "-"}]
  puts $stream "#   $reference: early $early ps, late $late ps"
}
puts $stream "# less the reconvergence credit that the port's worst path has against that"
puts $stream "# register in the flat block (inputs [credit_range [dict get $credits input]],\
  outputs [credit_range [dict get $credits output]])."
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
if {[llength $switches]} {
  puts $stream "# OpenSTA analysis switches of constraints/$mode.sdc"
  puts $stream [join $switches "\n"]
}
puts $stream [join $commands "\n"]
close $stream

puts "wrote $target: [llength $commands] lines, [dict size $references] reference pins"
