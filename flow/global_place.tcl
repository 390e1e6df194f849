# -----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and scan stitching
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(STAGE_DIR)/4_global_place.v
