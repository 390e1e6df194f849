# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints, ps and fF
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# The speed grade's core_clk period comes from the build's setting.
set core_period $::env(CORE_PERIOD_PS)

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 8000         [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Sign-off's 60 ps clock-pin slew at TT, times the least SS/TT ratio of 1.26
set clock_transition 75
set_max_transition -clock_path $clock_transition [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Functional mode: the root muxes select core_clk and reg_clk, and the shift
# enable is low, so scan paths and scan_clk are out of this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# =============================================================================
# core_clk interfaces
# =============================================================================

# Reply in
set reply_inputs [get_ports {reply_valid reply_tag* reply_offset* reply_bytes* reply_last reply_data*}]
set_input_delay  {*}$core_outside -max 400 $reply_inputs
set_input_delay  {*}$core_outside -min 0   $reply_inputs
set_output_delay {*}$core_outside -max 500 [get_ports reply_ready]
set_output_delay {*}$core_outside -min 0   [get_ports reply_ready]

# Read request out
set_output_delay {*}$core_outside -max 450 [get_ports {readreq_valid readreq_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {readreq_valid readreq_data*}]
set_input_delay  {*}$core_outside -max 500 [get_ports readreq_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports readreq_ready]

# Host write out
set_output_delay {*}$core_outside -max 500 [get_ports {hostwr_valid hostwr_addr* hostwr_be* hostwr_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {hostwr_valid hostwr_addr* hostwr_be* hostwr_data*}]
set_input_delay  {*}$core_outside -max 500 [get_ports hostwr_credit]
set_input_delay  {*}$core_outside -min 0   [get_ports hostwr_credit]

# Descriptor fetch
set_output_delay {*}$core_outside -max 500 [get_ports {descreq_valid descreq_addr*}]
set_output_delay {*}$core_outside -min 0   [get_ports {descreq_valid descreq_addr*}]
set_input_delay  {*}$core_outside -max 500 [get_ports descreq_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports descreq_ready]
set_input_delay  {*}$core_outside -max 450 [get_ports {descrsp_valid descrsp_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {descrsp_valid descrsp_data*}]

# Scan ports, held by the mode but given the default budget. The last chain
# holds the reg_clk flops (the stitching checks it), so its ports count from
# reg_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 500 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# =============================================================================
# reg_clk interfaces
# =============================================================================

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay  {*}$reg_outside -max 3600 $csr_inputs
set_input_delay  {*}$reg_outside -min 0    $csr_inputs
set_output_delay {*}$reg_outside -max 3600 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg_outside -min 0    [get_ports {csr_ack csr_rdata*}]

# Scan ports of the reg_clk chain, default budget
set_input_delay  {*}$reg_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0   [get_ports {scan_out[15]}]

# =============================================================================
# Resets
# =============================================================================

# The resets assert asynchronously into their synchronizers in both domains,
# and the synchronizer outputs close the handshake ports at once. Timing
# through the asynchronous clear arcs is turned on, because OpenSTA leaves
# them out by default and the assertion paths would go untimed.
set ::sta_preset_clear_arcs_enabled 1

# Every path from a reset pin is bounded to one core period and has no hold
# check, because the synchronizers resolve the release.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Each core handshake output falls at most 500 ps after core_rst_n, pin to
# pin. A bound to an output port is reduced by the port's output delay, so
# each bound adds that delay back.
set reset_to_port 500
set_max_delay [expr {$reset_to_port + 500}] -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_ports {reply_ready descreq_valid hostwr_valid}]
set_max_delay [expr {$reset_to_port + 450}] -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_ports readreq_valid]

# csr_ack has an output delay of 3.6 ns, which no reset bound of at most 1 ns
# can add back, so the setup check from reg_rst_n to it is dropped. Its 500 ps
# from pin to pin is therefore not bounded here.
set_false_path -setup -from [get_ports reg_rst_n] -to [get_ports csr_ack]

# =============================================================================
# Crossings between core_clk and reg_clk
# =============================================================================

# The two clocks are asynchronous. Every path between them ends at a
# synchronizer or at queue storage read behind synchronized pointers, so each
# is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
