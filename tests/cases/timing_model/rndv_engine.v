// -----------------------------------------------------------------------------
// rndv_engine.v : one register path at each port group
// -----------------------------------------------------------------------------
module rndv_engine (core_clk,
    reg_clk,
    scan_clk,
    core_rst_n,
    reg_rst_n,
    scan_mode,
    scan_en,
    scan_in,
    scan_out,
    reply_valid,
    reply_ready,
    readreq_valid,
    readreq_ready,
    hostwr_valid,
    hostwr_credit,
    descreq_valid,
    descrsp_valid,
    csr_req,
    csr_ack);
 input core_clk;
 input reg_clk;
 input scan_clk;
 input core_rst_n;
 input reg_rst_n;
 input scan_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input reply_valid;
 output reply_ready;
 output readreq_valid;
 input readreq_ready;
 output hostwr_valid;
 input hostwr_credit;
 output descreq_valid;
 input descrsp_valid;
 input csr_req;
 output csr_ack;

 // Root muxes
 INVx1_ASAP7_75t_R scan_mode_inverter (.A(scan_mode),
    .Y(scan_mode_n));
 AO22x2_ASAP7_75t_R core_mux (.A1(core_clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(core_root));
 AO22x2_ASAP7_75t_R reg_mux (.A1(reg_clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(reg_root));
 BUFx4_ASAP7_75t_R core_leaf (.A(core_root),
    .Y(core_leaf_clk));
 BUFx4_ASAP7_75t_R reg_leaf (.A(reg_root),
    .Y(reg_leaf_clk));

 // core_clk registers
 DFFHQNx1_ASAP7_75t_R reply_q (.CLK(core_leaf_clk),
    .D(reply_valid),
    .QN(reply_q_n));
 INVx1_ASAP7_75t_R reply_inverter (.A(reply_q_n),
    .Y(reply_ready));
 DFFHQNx1_ASAP7_75t_R readreq_q (.CLK(core_leaf_clk),
    .D(readreq_ready),
    .QN(readreq_valid));
 DFFHQNx1_ASAP7_75t_R hostwr_q (.CLK(core_leaf_clk),
    .D(hostwr_credit),
    .QN(hostwr_valid));
 DFFHQNx1_ASAP7_75t_R descriptor_q (.CLK(core_leaf_clk),
    .D(descrsp_valid),
    .QN(descreq_valid));
 OR2x2_ASAP7_75t_R scan_select (.A(scan_in[0]),
    .B(scan_en),
    .Y(scan_d));
 DFFHQNx1_ASAP7_75t_R scan_q (.CLK(core_leaf_clk),
    .D(scan_d),
    .QN(scan_out[0]));
 DFFHQNx1_ASAP7_75t_R core_reset_q (.CLK(core_leaf_clk),
    .D(core_rst_n),
    .QN(core_reset_n));

 // reg_clk registers
 DFFHQNx1_ASAP7_75t_R csr_q (.CLK(reg_leaf_clk),
    .D(csr_req),
    .QN(csr_ack));
 DFFHQNx1_ASAP7_75t_R reg_reset_q (.CLK(reg_leaf_clk),
    .D(reg_rst_n),
    .QN(reg_reset_n));
endmodule
