# -----------------------------------------------------------------------------
# reset_ports.tcl : delay from each reset pin to its handshake outputs
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
  error "no design $design"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(DESIGN_TOP)
}

# =============================================================================
# Constraints
# =============================================================================

# The functional mode with its derates, drivers and loads, and the reset
# arcs timed. Each reset pin is bounded pin to pin, without the ports'
# output delays, which the sign-off constraints can't drop for csr_ack.
set limit $::env(RESET_PORT_LIMIT_PS)
set outputs [dict create \
  core_rst_n {reply_ready readreq_valid descreq_valid hostwr_valid} \
  reg_rst_n  {csr_ack}]

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk  -period 8000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set ::sta_preset_clear_arcs_enabled 1
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
dict for {reset ports} $outputs {
  set_max_delay $limit -from [get_ports $reset] -to [get_ports $ports]
}

source $::env(RC_FILE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF"
} elseif {[file extension $design] eq ".odb"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "no wire load"
}

# =============================================================================
# Paths
# =============================================================================

set out [open $::env(CHECK_RESULT) w]
puts $out "reset pin to handshake output at the $::env(CHECK_CORNER) corner, $parasitics, in ps"
puts $out ""
puts $out [format "%-12s %-16s %9s %9s" reset output delay slack]

set errors {}
set worst 0.0
dict for {reset ports} $outputs {
  foreach port $ports {
    set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $paths] != 1} {
      lappend errors "no path from $reset to $port"
      puts $out [format "%-12s %-16s %9s %9s" $reset $port none none]
      continue
    }
    set path [lindex $paths 0]
    set delay [get_property $path arrival]
    set slack [get_property $path slack]
    if {![string is double -strict $delay] || ![string is double -strict $slack]} {
      lappend errors "no delay from $reset to $port"
      continue
    }
    puts $out [format "%-12s %-16s %9.1f %9.1f" $reset $port $delay $slack]
    set worst [expr {max($worst, $delay)}]
    if {$delay > $limit} {
      lappend errors [format "%s to %s takes %.1f ps, over %s ps" $reset $port $delay $limit]
    }
  }
}
puts $out ""
foreach error $errors {
  puts $out "error: $error"
}

set verdict [expr {[llength $errors] ? "FAIL" : "PASS"}]
set line [format "%s reset_ports %s: worst %.1f ps from a reset pin to a handshake output (limit %s ps), %s" \
  $verdict $::env(CHECK_CORNER) $worst $limit $parasitics]
puts $out $line
close $out
puts $line
