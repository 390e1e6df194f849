# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode of the small timing model case
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# =============================================================================
# Clocks
# =============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

set_case_analysis 1 [get_ports scan_mode]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Ports
# =============================================================================

set timed_inputs [get_ports {scan_en scan_in* reply_valid readreq_ready hostwr_credit descrsp_valid csr_req}]
set_input_delay  -clock scan_clk -max 4000 $timed_inputs
set_input_delay  -clock scan_clk -min 50   $timed_inputs
set_output_delay -clock scan_clk -max 4000 [all_outputs]
set_output_delay -clock scan_clk -min -50  [all_outputs]

set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
