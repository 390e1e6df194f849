# -----------------------------------------------------------------------------
# clock_gating.tcl : gated flop share and gate enable timing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] sta_open.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set share_limit $::env(GATED_SHARE_LIMIT)

# Share of core_clk flops behind the four regional gates
set errors {}
set counts [dict create iterator 0 tables 0 scatter 0 buffer 0 ungated 0]
foreach sink [clock_sinks] {
  lassign $sink name kind domain region depth
  if {$domain ni {core_clk reg_clk}} {
    lappend errors "$name: clock from $domain"
  }
  if {$domain ne "core_clk" || $kind ne "flop"} {
    continue
  }
  if {![dict exists $counts $region]} {
    lappend errors "$name: behind $region"
  }
  dict incr counts $region
}
set total 0
dict for {region count} $counts {
  incr total $count
}
set gated [expr {$total - [dict get $counts ungated]}]
foreach region [dict keys $counts] {
  if {$region ni {iterator tables scatter buffer ungated}} {
    incr gated -[dict get $counts $region]
  }
}
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
if {$total == 0} {
  lappend errors "no core_clk flops"
} elseif {$share < $share_limit} {
  lappend errors [format "gated share %.1f%% under %s%%" $share $share_limit]
}

# Setup and hold of each gate's enable pin
set worst_setup 1e30
set worst_hold 1e30
set timing {}
dict for {gate region} $::regional_gates {
  set pin [get_pins -quiet $gate/ENA]
  if {[llength $pin] != 1} {
    lappend errors "no enable pin $gate/ENA"
    continue
  }
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  foreach {kind slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend errors "$gate/ENA: $kind not timed"
      set slack -1e30
    } elseif {$slack < 0} {
      lappend errors [format "%s/ENA: %s slack %.1f ps" $gate $kind $slack]
    }
    set worst_$kind [expr {min([set worst_$kind], $slack)}]
  }
  lappend timing [list $region $gate $setup $hold]
}

set out [result_file]
puts $out "core_clk gating at the $::corner corner, func mode, $::parasitics"
puts $out ""
puts $out [format "%-10s %7s %7s" region flops share]
dict for {region count} $counts {
  puts $out [format "%-10s %7d %6.1f%%" $region $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts $out [format "%-10s %7d %6.1f%%" gated $gated $share]
puts $out ""
puts $out [format "%-10s %-24s %12s %12s" region gate "setup slack" "hold slack"]
foreach entry $timing {
  lassign $entry region gate setup hold
  puts $out [format "%-10s %-24s %12.1f %12.1f" $region $gate $setup $hold]
}
foreach gate [dict keys $::regional_gates] {
  set pin [get_pins -quiet $gate/ENA]
  if {[llength $pin] == 1} {
    sta::redirect_string_begin
    report_checks -path_delay min_max -to $pin -format end -digits 1
    puts $out [sta::redirect_string_end]
  }
}
puts $out ""
foreach error [lrange $errors 0 19] {
  puts $out "error: $error"
}

set verdict [expr {[llength $errors] ? "FAIL" : "PASS"}]
set line [format "%s clock_gating %s: %.1f%% of %d core_clk flops gated (limit %s%%), enable slack setup %.1f ps, hold %.1f ps, %s" \
  $verdict $::corner $share $total $share_limit $worst_setup $worst_hold $::parasitics]
puts $out $line
close $out
puts $line
