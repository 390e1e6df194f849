# -----------------------------------------------------------------------------
# clock_tree.tcl : core_clk insertion delay and skew by region
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] sta_open.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit      $::env(SKEW_LIMIT_PS)

# Late and early clock arrival at every core_clk sink
set errors {}
set latency [dict create]
set depth_max 0
foreach sink [clock_sinks] {
  lassign $sink name kind domain region depth
  if {$domain ni {core_clk reg_clk}} {
    lappend errors "$name: clock from $domain"
    continue
  }
  if {$domain ne "core_clk"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend errors "$name: no timing pin"
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend errors "$name: no clock arrival"
    continue
  }
  dict set latency $name [list $region $kind $late $early]
  set depth_max [expr {max($depth_max, $depth)}]
}
if {[dict size $latency] == 0} {
  lappend errors "no core_clk sinks"
}
if {$depth_max == 0} {
  lappend errors "no clock tree: no buffer between the root and any sink"
}

# Figures of a group of sinks
proc summary {names} {
  upvar latency latency
  set lates {}
  set earlies {}
  set srams 0
  foreach name $names {
    lassign [dict get $latency $name] region kind late early
    lappend lates $late
    lappend earlies $early
    if {$kind eq "sram"} {
      incr srams
    }
  }
  if {![llength $lates]} {
    return {0 0 0 0 0 0 0}
  }
  set late_min [tcl::mathfunc::min {*}$lates]
  set late_max [tcl::mathfunc::max {*}$lates]
  set early_min [tcl::mathfunc::min {*}$earlies]
  return [list [llength $names] $srams $early_min $late_min $late_max [expr {$late_max - $late_min}] \
    [expr {$late_max - $early_min}]]
}

set out [result_file]
set mode $::env(CHECK_MODE)
puts $out "core_clk tree at the $::corner corner, $mode mode, $::parasitics"
puts $out "insertion is the late clock arrival and skew the spread of late arrivals, in ps;"
puts $out "the last column adds the early and late derates (late max less early min)"
puts $out ""
puts $out [format "%-22s %6s %5s %9s %9s %9s %7s %9s" group sinks srams early_min late_min late_max skew with_ocv]

set regions {iterator tables scatter buffer ungated}
foreach region [lsort -unique [lmap {name value} $latency { lindex $value 0 }]] {
  if {$region ni $regions} {
    lappend regions $region
    lappend errors "sinks behind $region"
  }
}
foreach region $regions {
  set names [dict keys [dict filter $latency script {name value} { expr {[lindex $value 0] eq $region} }]]
  puts $out [format "%-22s %6d %5d %9.1f %9.1f %9.1f %7.1f %9.1f" $region {*}[summary $names]]
}

foreach prefix {hostwr_ readreq_} {
  set names [lmap name [output_registers ${prefix}*] { expr {[dict exists $latency $name/CLK] ? "$name/CLK" : [continue]} }]
  if {![llength $names]} {
    lappend errors "no core_clk registers found at the $prefix outputs"
  }
  puts $out [format "%-22s %6d %5d %9.1f %9.1f %9.1f %7.1f %9.1f" "${prefix} output flops" {*}[summary $names]]
}

lassign [summary [dict keys $latency]] count srams early_min late_min insertion skew spread
puts $out [format "%-22s %6d %5d %9.1f %9.1f %9.1f %7.1f %9.1f" "whole domain" $count $srams $early_min $late_min $insertion $skew $spread]
puts $out ""

if {$insertion > $insertion_limit} {
  lappend errors [format "insertion delay %.1f ps over %s ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend errors [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
foreach error [lrange $errors 0 19] {
  puts $out "error: $error"
}

set verdict [expr {[llength $errors] ? "FAIL" : "PASS"}]
set line [format "%s clock_tree %s %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %d sinks, %s" \
  $verdict $mode $::corner $insertion $insertion_limit $skew $skew_limit $count $::parasitics]
puts $out $line
close $out
puts $line
