# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints, ps and fF
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Reset bounds count in core_clk periods of the build's speed grade
set core_period $::env(CORE_PERIOD_PS)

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

# Shift mode: both root muxes select scan_clk. The shift enable stays free so
# that its own paths to the scan flops and gates are timed.
set_case_analysis 1 [get_ports scan_mode]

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
set scan_outside [at_mean_arrival scan_clk]

# =============================================================================
# scan_clk interfaces
# =============================================================================

# The functional clocks, the mode select and the resets take no delay here.
set timed_inputs [get_ports {scan_en scan_in* reply_valid reply_tag* reply_offset* reply_bytes*
                             reply_last reply_data* readreq_ready hostwr_credit descreq_ready
                             descrsp_valid descrsp_data* csr_req csr_write csr_addr* csr_wdata*}]

set_input_delay  {*}$scan_outside -max 4000 $timed_inputs
set_input_delay  {*}$scan_outside -min 0    $timed_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]

# =============================================================================
# Resets
# =============================================================================

# The resets assert asynchronously into their synchronizers, and the
# synchronizer outputs close the handshake ports at once. Timing through the
# asynchronous clear arcs is turned on, as in the functional mode.
set ::sta_preset_clear_arcs_enabled 1

# Every path from a reset pin is bounded to one core period and has no hold
# check, because the synchronizers resolve the release.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The handshake outputs carry no transfer in shift, and their 4 ns output
# delay exceeds any reset bound of at most 1 ns, so the setup check from the
# reset pins to them is dropped. The functional mode bounds the four core
# outputs.
set_false_path -setup -from [get_ports core_rst_n] \
  -to [get_ports {reply_ready readreq_valid descreq_valid hostwr_valid}]
set_false_path -setup -from [get_ports reg_rst_n] -to [get_ports csr_ack]
