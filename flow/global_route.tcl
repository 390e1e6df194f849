# -----------------------------------------------------------------------------
# global_route.tcl : global routing and timing repair on its wires
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
read_db $::env(STAGE_IN)

# The constraints are read again once every scene exists, so that the port
# budgets of each mode follow its tree. Read before its scene, a mode's ports
# count from the clock's source, and shift mode shows false hold misses.
set ::clock_tree_built 1
define_scenes $::env(TIMED_MODES)
reread_constraints $::env(TIMED_MODES)
source $::env(RC_FILE)

# =============================================================================
# Layers
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Resources held back on each layer, from the congestion of the first routes
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Route
# =============================================================================

# Overflow stops the stage here, ahead of detailed routing
set congestion $::env(STAGE_DIR)/7_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# =============================================================================
# Timing repair
# =============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental

# scan_mode is held by case analysis in both modes, so the port buffering of
# detailed placement leaves it out, and it selects the clock muxes, so the
# clock-tree stage drops any buffer on it. It gets its own buffer here, so
# that no port meets logic directly.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[ord::get_db_block] findBTerm scan_mode] getNet] \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

keep_port_buffers
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 7_global_route
