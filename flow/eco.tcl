# -----------------------------------------------------------------------------
# eco.tcl : timing repair of the routed layout
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
define_scenes $::env(TIMED_MODES)
reread_constraints $::env(TIMED_MODES)
source $::env(RC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block  [ord::get_db_block]
set scenes {}
foreach mode $::env(TIMED_MODES) {
  foreach corner $::env(CORNERS) {
    lappend scenes ${mode}_$corner
  }
}

# The kit has one set of extraction rules, which serves every corner, and
# each scene reads the result on its own
proc extract_scenes {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

proc report_scenes {label} {
  foreach scene $::scenes {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}]
    puts [format "eco: %-6s %-10s setup %+8.1f ps  hold %+8.1f ps" $label $scene $setup $hold]
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::max_fanout_violation_count]}]
  puts "eco: $label slew, capacitance and fanout violations $limits"
  return $limits
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair did not touch. Every signal wire is then destroyed and the
# layout is routed again on its guides, which costs one full detailed route.
proc route_detail {drc_report} {
  set options [list -output_drc $drc_report \
                 -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                 -droute_end_iter $::env(ROUTE_ITERATIONS)]
  if {![catch {detailed_route {*}$options} message]} {
    return
  }
  if {$message ne "DRT-1231"} {
    error $message
  }
  puts "eco: DRT-1231 in detailed routing, every signal net is routed again"
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$options
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# =============================================================================
# Extracted timing
# =============================================================================

set spef $::env(STAGE_DIR)/8_eco.spef
extract_scenes $spef
set limits [report_scenes before]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]

# An unchanged layout is passed on as the files that were read, since the
# session's database now holds the extraction. The copies get the time of
# the copy, so that make sees them newer than their inputs.
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $limits == 0} {
  puts [format "eco: nothing to repair, setup %+.1f ps, hold %+.1f ps, margins %s and %s ps" \
          $setup $hold $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  foreach extension {odb def} {
    set copy $::env(STAGE_DIR)/8_eco.$extension
    file copy -force [file rootname $::env(STAGE_IN)].$extension $copy
    file mtime $copy [clock seconds]
  }
  file delete $spef
  exit
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

global_route -start_incremental

keep_port_buffers
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# =============================================================================
# Placement of new and resized cells
# =============================================================================

# Every other cell is locked, so that legalization moves only the cells
# that the repair added or changed.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added 0
foreach name $changed {
  if {![dict exists $cells $name]} {
    incr added
  }
}
set removed 0
dict for {name cell} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, [expr {[llength $changed] - $added}] resized or moved, $removed removed"

# =============================================================================
# Routing of the touched nets
# =============================================================================

# A net is routed again when its pins changed or a cell on it moved
set moved [dict create]
foreach name $changed {
  set inst [$block findInst $name]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set reroute [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  if {$reroute} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"

global_route -end_incremental

set drc_report $::env(STAGE_DIR)/8_eco_drc.rpt
route_detail $drc_report

# =============================================================================
# Antennas
# =============================================================================

set round 0
while {[check_antennas -report_file $::env(STAGE_DIR)/8_eco_antenna.rpt] > 0} {
  if {[incr round] > $::env(ANTENNA_ROUNDS)} {
    error "eco: antenna violations remain after $::env(ANTENNA_ROUNDS) rounds"
  }
  repair_antennas -iterations 5 -ratio_margin 30
  route_detail $drc_report
}

# =============================================================================
# Fill and results
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: $violations violations in the last pass"
}

report_design_area

save_stage 8_eco

extract_scenes $spef
report_scenes after
file delete $spef
