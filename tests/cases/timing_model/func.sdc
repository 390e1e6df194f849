# -----------------------------------------------------------------------------
# func.sdc : functional mode of the small timing model case
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk  -period 8000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Ports
# =============================================================================

set core_inputs  [get_ports {reply_valid readreq_ready hostwr_credit descrsp_valid scan_in*}]
set core_outputs [get_ports {reply_ready readreq_valid hostwr_valid descreq_valid scan_out*}]
set_input_delay  -clock core_clk -max 500 $core_inputs
set_input_delay  -clock core_clk -min 50  $core_inputs
set_output_delay -clock core_clk -max 400 $core_outputs
set_output_delay -clock core_clk -min -50 $core_outputs

set_input_delay  -clock reg_clk -max 3600 [get_ports csr_req]
set_input_delay  -clock reg_clk -min 50   [get_ports csr_req]
set_output_delay -clock reg_clk -max 3600 [get_ports csr_ack]
set_output_delay -clock reg_clk -min -50  [get_ports csr_ack]

set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
