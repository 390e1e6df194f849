# -----------------------------------------------------------------------------
# detail_place.tcl : design repair and legal placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_detail_place
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(STAGE_DIR)/5_detail_place.v
