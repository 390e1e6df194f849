// -----------------------------------------------------------------------------
// rndv_engine.v : clock tree with too many ungated flops
// -----------------------------------------------------------------------------
module clock_mux (clk_main, clk_alt, select, clk_out);
 input clk_main;
 input clk_alt;
 input select;
 output clk_out;
 wire select_n;

 INVx1_ASAP7_75t_L u_select_inverter (.A(select),
    .Y(select_n));
 AO22x2_ASAP7_75t_L u_mux (.A1(clk_main),
    .A2(select_n),
    .B1(clk_alt),
    .B2(select),
    .Y(clk_out));
endmodule

module clock_gate (clk, enable, test_enable, clk_gated);
 input clk;
 input enable;
 input test_enable;
 output clk_gated;

 ICGx2_ASAP7_75t_L u_icg (.CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_gated));
endmodule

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
    reply_tag,
    reply_offset,
    reply_bytes,
    reply_last,
    reply_data,
    readreq_valid,
    readreq_ready,
    readreq_data,
    hostwr_valid,
    hostwr_addr,
    hostwr_be,
    hostwr_data,
    hostwr_credit,
    descreq_valid,
    descreq_ready,
    descreq_addr,
    descrsp_valid,
    descrsp_data,
    csr_req,
    csr_write,
    csr_addr,
    csr_wdata,
    csr_ack,
    csr_rdata);
 input core_clk;
 input reg_clk;
 input scan_clk;
 input core_rst_n;
 input reg_rst_n;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input reply_valid;
 output reply_ready;
 input [8:0] reply_tag;
 input [11:0] reply_offset;
 input [6:0] reply_bytes;
 input reply_last;
 input [511:0] reply_data;
 output readreq_valid;
 input readreq_ready;
 output [127:0] readreq_data;
 output hostwr_valid;
 output [63:0] hostwr_addr;
 output [63:0] hostwr_be;
 output [511:0] hostwr_data;
 input hostwr_credit;
 output descreq_valid;
 input descreq_ready;
 output [63:0] descreq_addr;
 input descrsp_valid;
 input [255:0] descrsp_data;
 input csr_req;
 input csr_write;
 input [15:0] csr_addr;
 input [31:0] csr_wdata;
 output csr_ack;
 output [31:0] csr_rdata;
 wire core_root;

 clock_mux u_core_clock_mux (.clk_main(core_clk),
    .clk_alt(scan_clk),
    .select(scan_mode),
    .clk_out(core_root));
 DFFHQNx1_ASAP7_75t_R enable_iterator_q (.CLK(core_root),
    .D(reply_data[0]),
    .QN(enable_iterator_n));
 INVx1_ASAP7_75t_R enable_iterator_inverter (.A(enable_iterator_n),
    .Y(enable_iterator));
 clock_gate u_iterator_gate (.clk(core_root),
    .enable(enable_iterator),
    .test_enable(scan_en),
    .clk_gated(iterator_clk));
 BUFx4_ASAP7_75t_R iterator_leaf (.A(iterator_clk),
    .Y(iterator_leaf_clk));
 DFFHQNx1_ASAP7_75t_R iterator_q_0 (.CLK(iterator_leaf_clk),
    .D(reply_data[16]),
    .QN(hostwr_data[0]));
 DFFHQNx1_ASAP7_75t_R iterator_q_1 (.CLK(iterator_leaf_clk),
    .D(reply_data[17]),
    .QN(hostwr_data[1]));
 DFFHQNx1_ASAP7_75t_R iterator_q_2 (.CLK(iterator_leaf_clk),
    .D(reply_data[18]),
    .QN(hostwr_data[2]));
 DFFHQNx1_ASAP7_75t_R iterator_q_3 (.CLK(iterator_leaf_clk),
    .D(reply_data[19]),
    .QN(hostwr_data[3]));
 DFFHQNx1_ASAP7_75t_R iterator_q_4 (.CLK(iterator_leaf_clk),
    .D(reply_data[20]),
    .QN(hostwr_data[4]));
 DFFHQNx1_ASAP7_75t_R iterator_q_5 (.CLK(iterator_leaf_clk),
    .D(reply_data[21]),
    .QN(hostwr_data[5]));
 DFFHQNx1_ASAP7_75t_R iterator_q_6 (.CLK(iterator_leaf_clk),
    .D(reply_data[22]),
    .QN(hostwr_data[6]));
 DFFHQNx1_ASAP7_75t_R iterator_q_7 (.CLK(iterator_leaf_clk),
    .D(reply_data[23]),
    .QN(hostwr_data[7]));
 DFFHQNx1_ASAP7_75t_R enable_tables_q (.CLK(core_root),
    .D(reply_data[1]),
    .QN(enable_tables_n));
 INVx1_ASAP7_75t_R enable_tables_inverter (.A(enable_tables_n),
    .Y(enable_tables));
 clock_gate u_tables_gate (.clk(core_root),
    .enable(enable_tables),
    .test_enable(scan_en),
    .clk_gated(tables_clk));
 BUFx4_ASAP7_75t_R tables_leaf (.A(tables_clk),
    .Y(tables_leaf_clk));
 DFFHQNx1_ASAP7_75t_R tables_q_0 (.CLK(tables_leaf_clk),
    .D(reply_data[24]),
    .QN(hostwr_data[8]));
 DFFHQNx1_ASAP7_75t_R tables_q_1 (.CLK(tables_leaf_clk),
    .D(reply_data[25]),
    .QN(hostwr_data[9]));
 DFFHQNx1_ASAP7_75t_R tables_q_2 (.CLK(tables_leaf_clk),
    .D(reply_data[26]),
    .QN(hostwr_data[10]));
 DFFHQNx1_ASAP7_75t_R tables_q_3 (.CLK(tables_leaf_clk),
    .D(reply_data[27]),
    .QN(hostwr_data[11]));
 DFFHQNx1_ASAP7_75t_R tables_q_4 (.CLK(tables_leaf_clk),
    .D(reply_data[28]),
    .QN(hostwr_data[12]));
 DFFHQNx1_ASAP7_75t_R tables_q_5 (.CLK(tables_leaf_clk),
    .D(reply_data[29]),
    .QN(hostwr_data[13]));
 DFFHQNx1_ASAP7_75t_R tables_q_6 (.CLK(tables_leaf_clk),
    .D(reply_data[30]),
    .QN(hostwr_data[14]));
 DFFHQNx1_ASAP7_75t_R tables_q_7 (.CLK(tables_leaf_clk),
    .D(reply_data[31]),
    .QN(hostwr_data[15]));
 DFFHQNx1_ASAP7_75t_R enable_scatter_q (.CLK(core_root),
    .D(reply_data[2]),
    .QN(enable_scatter_n));
 INVx1_ASAP7_75t_R enable_scatter_inverter (.A(enable_scatter_n),
    .Y(enable_scatter));
 clock_gate u_scatter_gate (.clk(core_root),
    .enable(enable_scatter),
    .test_enable(scan_en),
    .clk_gated(scatter_clk));
 BUFx4_ASAP7_75t_R scatter_leaf (.A(scatter_clk),
    .Y(scatter_leaf_clk));
 DFFHQNx1_ASAP7_75t_R scatter_q_0 (.CLK(scatter_leaf_clk),
    .D(reply_data[32]),
    .QN(hostwr_data[16]));
 DFFHQNx1_ASAP7_75t_R scatter_q_1 (.CLK(scatter_leaf_clk),
    .D(reply_data[33]),
    .QN(hostwr_data[17]));
 DFFHQNx1_ASAP7_75t_R scatter_q_2 (.CLK(scatter_leaf_clk),
    .D(reply_data[34]),
    .QN(hostwr_data[18]));
 DFFHQNx1_ASAP7_75t_R scatter_q_3 (.CLK(scatter_leaf_clk),
    .D(reply_data[35]),
    .QN(hostwr_data[19]));
 DFFHQNx1_ASAP7_75t_R scatter_q_4 (.CLK(scatter_leaf_clk),
    .D(reply_data[36]),
    .QN(hostwr_data[20]));
 DFFHQNx1_ASAP7_75t_R scatter_q_5 (.CLK(scatter_leaf_clk),
    .D(reply_data[37]),
    .QN(hostwr_data[21]));
 DFFHQNx1_ASAP7_75t_R scatter_q_6 (.CLK(scatter_leaf_clk),
    .D(reply_data[38]),
    .QN(hostwr_data[22]));
 DFFHQNx1_ASAP7_75t_R scatter_q_7 (.CLK(scatter_leaf_clk),
    .D(reply_data[39]),
    .QN(hostwr_data[23]));
 DFFHQNx1_ASAP7_75t_R enable_buffer_q (.CLK(core_root),
    .D(reply_data[3]),
    .QN(enable_buffer_n));
 INVx1_ASAP7_75t_R enable_buffer_inverter (.A(enable_buffer_n),
    .Y(enable_buffer));
 clock_gate u_buffer_gate (.clk(core_root),
    .enable(enable_buffer),
    .test_enable(scan_en),
    .clk_gated(buffer_clk));
 BUFx4_ASAP7_75t_R buffer_leaf (.A(buffer_clk),
    .Y(buffer_leaf_clk));
 DFFHQNx1_ASAP7_75t_R buffer_q_0 (.CLK(buffer_leaf_clk),
    .D(reply_data[40]),
    .QN(hostwr_data[24]));
 DFFHQNx1_ASAP7_75t_R buffer_q_1 (.CLK(buffer_leaf_clk),
    .D(reply_data[41]),
    .QN(hostwr_data[25]));
 DFFHQNx1_ASAP7_75t_R buffer_q_2 (.CLK(buffer_leaf_clk),
    .D(reply_data[42]),
    .QN(hostwr_data[26]));
 DFFHQNx1_ASAP7_75t_R buffer_q_3 (.CLK(buffer_leaf_clk),
    .D(reply_data[43]),
    .QN(hostwr_data[27]));
 DFFHQNx1_ASAP7_75t_R buffer_q_4 (.CLK(buffer_leaf_clk),
    .D(reply_data[44]),
    .QN(hostwr_data[28]));
 DFFHQNx1_ASAP7_75t_R buffer_q_5 (.CLK(buffer_leaf_clk),
    .D(reply_data[45]),
    .QN(hostwr_data[29]));
 DFFHQNx1_ASAP7_75t_R buffer_q_6 (.CLK(buffer_leaf_clk),
    .D(reply_data[46]),
    .QN(hostwr_data[30]));
 DFFHQNx1_ASAP7_75t_R buffer_q_7 (.CLK(buffer_leaf_clk),
    .D(reply_data[47]),
    .QN(hostwr_data[31]));
 // Fault: these flops take the root clock instead of a regional gate
 DFFHQNx1_ASAP7_75t_R ungated_q_0 (.CLK(core_root),
    .D(reply_data[64]),
    .QN(hostwr_data[32]));
 DFFHQNx1_ASAP7_75t_R ungated_q_1 (.CLK(core_root),
    .D(reply_data[65]),
    .QN(hostwr_data[33]));
 DFFHQNx1_ASAP7_75t_R ungated_q_2 (.CLK(core_root),
    .D(reply_data[66]),
    .QN(hostwr_data[34]));
 DFFHQNx1_ASAP7_75t_R ungated_q_3 (.CLK(core_root),
    .D(reply_data[67]),
    .QN(hostwr_data[35]));
 DFFHQNx1_ASAP7_75t_R ungated_q_4 (.CLK(core_root),
    .D(reply_data[68]),
    .QN(hostwr_data[36]));
 DFFHQNx1_ASAP7_75t_R ungated_q_5 (.CLK(core_root),
    .D(reply_data[69]),
    .QN(hostwr_data[37]));
 DFFHQNx1_ASAP7_75t_R ungated_q_6 (.CLK(core_root),
    .D(reply_data[70]),
    .QN(hostwr_data[38]));
 DFFHQNx1_ASAP7_75t_R ungated_q_7 (.CLK(core_root),
    .D(reply_data[71]),
    .QN(hostwr_data[39]));
 DFFHQNx1_ASAP7_75t_R ungated_q_8 (.CLK(core_root),
    .D(reply_data[72]),
    .QN(hostwr_data[40]));
 DFFHQNx1_ASAP7_75t_R ungated_q_9 (.CLK(core_root),
    .D(reply_data[73]),
    .QN(hostwr_data[41]));
 DFFHQNx1_ASAP7_75t_R ungated_q_10 (.CLK(core_root),
    .D(reply_data[74]),
    .QN(hostwr_data[42]));
 DFFHQNx1_ASAP7_75t_R ungated_q_11 (.CLK(core_root),
    .D(reply_data[75]),
    .QN(hostwr_data[43]));
endmodule
