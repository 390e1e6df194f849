# -----------------------------------------------------------------------------
# route_timing.tcl : routed timing of one mode at one corner
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_FILE)

# =============================================================================
# Parasitics
# =============================================================================

# Global-route estimates come from the guides of a fresh route with the
# stage's own settings, and routed stages take the extracted SPEF.
if {$::env(PARASITICS) eq "global_route"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
}

# =============================================================================
# Reports
# =============================================================================

set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
