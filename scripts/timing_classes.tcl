# -----------------------------------------------------------------------------
# timing_classes.tcl : worst slack of every endpoint, one mode and corner
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# =============================================================================
# Design
# =============================================================================

foreach file [list $::env(STAGE_IN) $::env(SPEF_FILE) $::env(MODE_SDC)] {
  if {![file exists $file]} {
    error "missing file $file"
  }
}

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# The constraints take the port budgets from the register nearest the mean
# clock arrival, so the parasitics are read first. Read after them, as the
# flow's own timing does, the register is chosen on unloaded wires, which
# moved input slack by up to 8 ps at 909 ps.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
source [file join [file dirname [info script]] clock_sinks.tcl]

set out [open $::env(DUMP_FILE) w]

proc emit {args} {
  puts $::out [join $args \t]
}

# =============================================================================
# Session
# =============================================================================

emit setting layout $::env(STAGE_IN)
emit setting parasitics $::env(SPEF_FILE)
emit setting mode $::env(MODE)
emit setting corner $::env(CORNER)
emit setting period_ps $::env(CORE_PERIOD_PS)
foreach clock [all_clocks] {
  emit clock [get_name $clock] [format %.3f [expr {[get_property $clock period]}]]
}

# =============================================================================
# Macros and clock gates
# =============================================================================

# A gate that drives a macro clock pin is a memory gate. A gate whose clock
# comes from the root with no gate above it is regional when it is a wrapper
# at the top, and otherwise a unit's own gate on the ungated clock. Every
# gate below another one is a fine-grain gate.
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    emit macro $name [$master getName]
    continue
  }
  if {![string match ICG* [$master getName]]} {
    continue
  }
  if {[is_spare $name]} {
    emit gate $name spare -
    continue
  }
  set memory 0
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set memory 1
      }
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    emit gate $name unclocked -
    continue
  }
  lassign [trace_clock_net $clock_net] domain region depth gates
  if {$memory} {
    set class memory
  } elseif {[llength $gates]} {
    set class fine
  } elseif {[regional_gate $name] ne ""} {
    set class [expr {[is_iterator_gate $name] ? "iterator" : "regional"}]
  } else {
    set class ungated
  }
  emit gate $name $class [string map {" " _} $domain]
}

# =============================================================================
# Endpoints
# =============================================================================

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
}

# Instance of a pin, or "-" for a port
proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return -
  }
  return [get_full_name [$pin instance]]
}

# The worst path of each endpoint in each path group, and the same for the
# paths under each exception alone, which a worse path to the same endpoint
# would hide from the first search
proc emit_paths {scope side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args]
  foreach end $ends {
    set role [$end check_role]
    set end_pin [$end pin]
    if {$role in {recovery removal}} {
      set kind $role
    } elseif {[$end is_path_delay]} {
      set kind [expr {$side eq "max" ? "max_delay" : "min_delay"}]
    } elseif {[$end is_output_delay]} {
      set kind output
    } elseif {[$end is_gated_clock]} {
      set kind gating
    } elseif {[$end is_check] && ![$end_pin is_top_level_port] && [get_name [$end_pin port]] eq "ENA"} {
      set kind gating
    } elseif {[$end is_check]} {
      set kind check
    } else {
      set kind [string map {" " _} "other $role"]
    }
    set start_pin [get_property $end startpoint]
    emit path $scope $side $kind [string map {" " _} [$end path_group_name]] \
      [format %.3f [expr {[$end slack] * 1e12}]] \
      [pin_owner $end_pin] [get_full_name $end_pin] [pin_owner $start_pin] [get_full_name $start_pin] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]
  }
  emit count $scope $side [llength $ends]
}

foreach side {max min} {
  emit_paths all $side
  emit worst $side [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

emit_paths reset max -from [get_ports {core_rst_n reg_rst_n}]
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {"core_clk" in $clocks && "reg_clk" in $clocks} {
  emit_paths crossing_reg_clk max -from [get_clocks core_clk] -to [get_clocks reg_clk]
  emit_paths crossing_core_clk max -from [get_clocks reg_clk] -to [get_clocks core_clk]
}

emit end
close $out
