# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of rndv_engine at the slow corner
# -----------------------------------------------------------------------------

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set iterators  $::env(NUM_ITERATORS)

set_thread_count $::env(NUM_CORES)

# =============================================================================
# Libraries
# =============================================================================

# LVT first, since the first library sets the units and the preferred flavour.
# The macros' typical views come last.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, the scan and gate cells belong to later steps,
# and asynchronous flops are kept to the reset synchronizers, which the check
# at the end holds.
set_dont_use $::env(SYNTH_DONT_USE)

# =============================================================================
# Design rules
# =============================================================================

# Wrappers stay modules so that layout finds the synchronizers, gates and muxes
set_keep_hierarchy {clock_gate clock_mux sync_cell reset_sync}

# Registers pair by name and polarity with the RTL for sign-off and eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Read and constrain
# =============================================================================

read_rtl -top $top -parameter NUM_ITERATORS=$iterators $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# =============================================================================
# Build
# =============================================================================

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/timing.rpt
write_netlist $out_dir/$top.v

# =============================================================================
# Cell counts
# =============================================================================

# Flavours by the cell name's suffix, from the flat usage report
set counts [dict create L 0 R 0 SL 0 macro 0 flops 0 area 0.0 macro_area 0.0]
set usage [open $out_dir/cells.rpt]
foreach line [split [read $usage] "\n"] {
  if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> number area master] || $master eq "cells"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour $number
    dict set counts area [expr {[dict get $counts area] + $area}]
  } else {
    dict incr counts macro $number
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops $number
  }
}
close $usage

set std_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_pct  [expr {100.0 * [dict get $counts SL] / max(1, $std_cells)}]

set report [open $out_dir/counts.rpt w]
puts $report [format "%-18s %10d"   cells        $std_cells]
puts $report [format "%-18s %10d"   lvt          [dict get $counts L]]
puts $report [format "%-18s %10d"   rvt          [dict get $counts R]]
puts $report [format "%-18s %10d"   slvt         [dict get $counts SL]]
puts $report [format "%-18s %10.1f" slvt_pct     $slvt_pct]
puts $report [format "%-18s %10d"   flops        [dict get $counts flops]]
puts $report [format "%-18s %10.1f" cell_area    [dict get $counts area]]
puts $report [format "%-18s %10d"   macros       [dict get $counts macro]]
puts $report [format "%-18s %10.1f" macro_area   [dict get $counts macro_area]]
puts $report [format "%-18s %10s"   iterators    $iterators]
close $report

if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  puts "ERROR: SLVT share [format %.1f $slvt_pct]% is over $::env(SLVT_MAX_PCT)%"
  exit 1
}

# Asynchronous flops belong in the reset synchronizers alone
set netlist [open $out_dir/$top.v]
set module ""
foreach line [split [read $netlist] "\n"] {
  regexp {^module\s+(\S+?)\s*\(} $line -> module
  if {[string match "*DFFASR*" $line] && ![string match reset_sync* $module]} {
    puts "ERROR: asynchronous flop in module $module: [string trim $line]"
    exit 1
  }
}
close $netlist
