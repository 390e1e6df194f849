# -----------------------------------------------------------------------------
# report_delays.tcl : delay of each ECO cell on its worst path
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

# On the worst setup path through a cell's output, the delay of the cell
# from the pin that the path enters by, and of the wire into that pin
set report [open $::env(REPORT_FILE) w]
puts $report "# $::env(MODE) $::env(CORNER): cell, input pin, wire delay in ps, cell delay in ps, setup slack ps"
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
    set output $name/[[$iterm getMTerm] getName]
    set paths [find_timing_paths -through [get_pins $output] -path_delay max]
    if {![llength $paths]} {
      puts $report [format "%-34s %-6s %8s %8s %10s" $name - - - unconstrained]
      continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set index -1
    for {set i 0} {$i < [llength $points]} {incr i} {
      if {[get_full_name [get_property [lindex $points $i] pin]] eq $output} {
        set index $i
      }
    }
    if {$index < 2} {
      error "report_delays: no input of $name on its worst path"
    }
    set out_arrival [get_property [lindex $points $index] arrival]
    set input [lindex $points [expr {$index - 1}]]
    set in_arrival [get_property $input arrival]
    set driver_arrival [get_property [lindex $points [expr {$index - 2}]] arrival]
    puts $report [format "%-34s %-6s %8.1f %8.1f %10.1f" $name \
                    [lindex [split [get_full_name [get_property $input pin]] /] end] \
                    [expr {$in_arrival - $driver_arrival}] [expr {$out_arrival - $in_arrival}] \
                    [get_property $path slack]]
    incr cells
  }
}
close $report
if {$cells == 0} {
  error "report_delays: no cell matches $::env(CHANGE_CELLS) on a timed path"
}
