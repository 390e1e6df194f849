# -----------------------------------------------------------------------------
# report_change.tcl : slack and wire of the ECO's cells and nets
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]

# Routed length of a net in microns, from its wire's segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / 1000.0}]
}

proc slack_through {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay]
  if {![llength $paths]} {
    return "unconstrained"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT_FILE) a]
puts $report "# $::env(MODE) $::env(CORNER): cell, output net, wire um, setup slack ps, hold slack ps"
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(CHANGE_CELLS) $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set net [$iterm getNet]
    puts $report [format "%-32s %-28s %7.1f %10s %10s" $name [$net getName] [wire_length $net] \
                    [slack_through $pin max] [slack_through $pin min]]
    incr cells
  }
}

# The nets that the change joined, whatever drives them
puts $report "# $::env(MODE) $::env(CORNER): changed net, wire um, setup slack ps, hold slack ps"
foreach name $::env(CHANGE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  puts $report [format "%-32s %7.1f %10s %10s" $name [wire_length $net] \
                  [slack_through $driver max] [slack_through $driver min]]
}
close $report
if {$cells == 0} {
  error "report_change: no cell matches $::env(CHANGE_CELLS)"
}
