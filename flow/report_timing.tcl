# -----------------------------------------------------------------------------
# report_timing.tcl : slow-corner timing of a stage in one mode
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_design $::env(STAGE_IN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_properties >> $report
# Unconstrained endpoints, unclocked registers and loops fail the stage
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -clock_gating > $report.setup
set setup [open $report.setup]
set findings [string trim [read $setup]]
close $setup
if {$findings ne ""} {
  puts $findings
  error "report_timing: check_setup is not clean in mode $::env(MODE)"
}
