# -----------------------------------------------------------------------------
# clock_gating.tcl : gated flop share and gate enable timing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] sta_open.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set share_limit $::env(GATED_SHARE_LIMIT)
set classes     {regional per-iterator fine sram}

# =============================================================================
# Gates
# =============================================================================

# Sinks of the functional clocks
set errors {}
set sinks  {}
foreach sink [clock_sinks] {
  lassign $sink name kind domain region depth gates
  if {$domain ni {core_clk reg_clk}} {
    lappend errors "$name: clock from $domain"
    continue
  }
  lappend sinks $sink
}

# Before the tree is built the gates and flops hang on unbuffered nets, whose
# propagated delays say nothing of the enables. Such a layout is timed on
# ideal clocks, and the result says so.
set depth_max 0
foreach sink $sinks {
  set depth_max [expr {max($depth_max, [lindex $sink 4])}]
}
if {$depth_max == 0} {
  unset_propagated_clock [all_clocks]
  append ::parasitics ", ideal clocks (no tree)"
}

# Every gate is found from the sinks below it. A gate that clocks SRAMs and no
# flop is an SRAM gate, the outermost gate of a chain is regional when it is a
# wrapper at the top (an iterator's own gate among them), and every other gate
# is fine, including a unit's own gate on the ungated root.
set outermost [dict create]
set memory    [dict create]
set below     [dict create]
foreach sink $sinks {
  lassign $sink name kind domain region depth gates
  if {![llength $gates]} {
    continue
  }
  dict set outermost [lindex $gates 0] $region
  if {$kind eq "sram"} {
    dict set memory [lindex $gates end] 1
  }
  if {$kind eq "flop"} {
    foreach gate $gates {
      dict incr below $gate
    }
  }
}

set gate_class   [dict create]
set gate_regions [dict create]
foreach sink $sinks {
  foreach gate [lindex $sink 5] {
    dict set gate_regions $gate [lindex $sink 3]
    if {[dict exists $memory $gate] && ![dict exists $below $gate]} {
      dict set gate_class $gate sram
    } elseif {![dict exists $outermost $gate] || [regional_gate $gate] eq ""} {
      dict set gate_class $gate fine
    } elseif {[is_iterator_gate $gate]} {
      dict set gate_class $gate per-iterator
    } else {
      dict set gate_class $gate regional
    }
  }
}

# A gate that clocks nothing has lost its loads
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && ![is_spare $name] && ![dict exists $gate_class $name]} {
    lappend errors "$name clocks no register or SRAM"
  }
}

# =============================================================================
# Gated share
# =============================================================================

# A core_clk flop is gated behind any chain of gates. Spare flops hang on
# their region's clock but hold none of the design's state, so they are
# counted apart.
set counts [dict create]
foreach region [concat $::regions ungated] {
  dict set counts $region [list 0 0 0]
}
set total  0
set gated  0
set fine   0
set spares 0
set strays [dict create]
foreach sink $sinks {
  lassign $sink name kind domain region depth gates
  if {$domain ne "core_clk"} {
    continue
  }
  if {$kind eq "spare"} {
    incr spares
    continue
  }
  if {$kind ne "flop"} {
    continue
  }
  if {$region ni [concat $::regions ungated]} {
    dict incr strays $region
  }
  if {![dict exists $counts $region]} {
    dict set counts $region [list 0 0 0]
  }
  lassign [dict get $counts $region] flops region_gated nested
  incr flops
  incr total
  if {[llength $gates]} {
    incr gated
    incr region_gated
  }
  if {[lsearch -exact [lmap gate $gates { dict get $gate_class $gate }] fine] >= 0} {
    incr nested
    incr fine
  }
  dict set counts $region [list $flops $region_gated $nested]
}
dict for {region count} $strays {
  lappend errors "$count flops behind $region"
}
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
if {$total == 0} {
  lappend errors "no core_clk flops"
} elseif {$share < $share_limit} {
  lappend errors [format "gated share %.1f%% under %s%%" $share $share_limit]
}

# =============================================================================
# Enable timing
# =============================================================================

# Setup and hold at the enable pin of every gate, and the worst of each class
foreach class $classes {
  dict set worst $class [list 0 1e30 "" 1e30 ""]
}
set timing {}
foreach gate [lsort [dict keys $gate_class]] {
  set class [dict get $gate_class $gate]
  set iterm [[$::block findInst $gate] findITerm ENA]
  if {$iterm eq "NULL"} {
    lappend errors "$gate has no enable pin"
    continue
  }
  set pin   [sta::db_to_sta_pin $iterm]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  foreach kind {setup hold} {
    set slack [set $kind]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend errors "$gate/ENA: $kind not timed"
      set $kind -1e30
    } elseif {$slack < 0} {
      lappend errors [format "%s/ENA: %s slack %.1f ps" $gate $kind $slack]
    }
  }
  lassign [dict get $worst $class] count worst_setup setup_gate worst_hold hold_gate
  incr count
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set setup_gate  $gate
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set hold_gate  $gate
  }
  dict set worst $class [list $count $worst_setup $setup_gate $worst_hold $hold_gate]
  set flops [expr {[dict exists $below $gate] ? [dict get $below $gate] : 0}]
  lappend timing [list $class [dict get $gate_regions $gate] $gate $flops $setup $hold]
}
set gates [dict size $gate_class]
set worst_setup 1e30
set worst_hold  1e30
foreach class $classes {
  lassign [dict get $worst $class] count setup -> hold
  if {$count} {
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
  }
}
if {$gates == 0} {
  lappend errors "no clock gates"
}

# =============================================================================
# Result
# =============================================================================

proc plain {name} {
  return [string map {\\ ""} $name]
}

set out [result_file]
puts $out "core_clk gating at the $::corner corner, func mode, $::parasitics"
puts $out ""
puts $out [format "%-10s %7s %7s %7s %12s" region flops share gated "below fine"]
dict for {region count} $counts {
  lassign $count flops region_gated nested
  puts $out [format "%-10s %7d %6.1f%% %7d %12d" $region $flops [expr {$total ? 100.0 * $flops / $total : 0.0}] \
    $region_gated $nested]
}
puts $out [format "%-10s %7d %6.1f%% %7d %12d" all $total 100.0 $gated $fine]
puts $out [format "gated share %.1f%%, ungated share %.1f%%" $share [expr {$total ? 100.0 - $share : 0.0}]]
puts $out [format "spare flops on core_clk, left out: %d" $spares]
puts $out ""
puts $out [format "%-12s %6s %12s %-40s %12s %-40s" class gates "worst setup" "gate" "worst hold" "gate"]
foreach class $classes {
  lassign [dict get $worst $class] count setup setup_gate hold hold_gate
  if {$count} {
    puts $out [format "%-12s %6d %12.1f %-40s %12.1f %s" $class $count $setup [plain $setup_gate] $hold [plain $hold_gate]]
  } else {
    puts $out [format "%-12s %6d %12s %-40s %12s" $class 0 - "" -]
  }
}
puts $out ""
puts $out [format "%-12s %-10s %-48s %7s %12s %12s" class region gate flops "setup slack" "hold slack"]
foreach entry [lsort -index 0 -command {apply {{a b} {
  expr {[lsearch $::classes $a] - [lsearch $::classes $b]}
}}} $timing] {
  lassign $entry class region gate flops setup hold
  puts $out [format "%-12s %-10s %-48s %7d %12.1f %12.1f" $class $region [plain $gate] $flops $setup $hold]
}

# Paths to the worst enable of each class
foreach class $classes {
  lassign [dict get $worst $class] count setup setup_gate hold hold_gate
  foreach {delay gate} [list min $hold_gate max $setup_gate] {
    if {$gate eq ""} {
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay $delay -to [sta::db_to_sta_pin [[$::block findInst $gate] findITerm ENA]] \
      -format end -digits 1
    puts $out "$class, worst [expr {$delay eq "max" ? "setup" : "hold"}]:[sta::redirect_string_end]"
  }
}
puts $out ""
foreach error [lrange $errors 0 19] {
  puts $out "error: $error"
}
if {[llength $errors] > 20} {
  puts $out "error: [expr {[llength $errors] - 20}] more"
}

set census [join [lmap class $classes { format "%d %s" [lindex [dict get $worst $class] 0] $class }] ", "]
set verdict [expr {[llength $errors] ? "FAIL" : "PASS"}]
set line [format "%s clock_gating %s: %.1f%% of %d core_clk flops gated (limit %s%%), enable slack setup %.1f ps, hold %.1f ps, gates %s, %s" \
  $verdict $::corner $share $total $share_limit $worst_setup $worst_hold $census $::parasitics]
puts $out $line
close $out
puts $line
