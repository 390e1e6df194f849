// -----------------------------------------------------------------------------
// rndv_engine.v : clock tree whose buffer region is late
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
 // Fault: a chain of buffers delays this region's clock
 BUFx2_ASAP7_75t_R delay_0 (.A(buffer_clk),
    .Y(delay_0_y));
 BUFx2_ASAP7_75t_R delay_1 (.A(delay_0_y),
    .Y(delay_1_y));
 BUFx2_ASAP7_75t_R delay_2 (.A(delay_1_y),
    .Y(delay_2_y));
 BUFx2_ASAP7_75t_R delay_3 (.A(delay_2_y),
    .Y(delay_3_y));
 BUFx2_ASAP7_75t_R delay_4 (.A(delay_3_y),
    .Y(delay_4_y));
 BUFx2_ASAP7_75t_R delay_5 (.A(delay_4_y),
    .Y(delay_5_y));
 BUFx2_ASAP7_75t_R delay_6 (.A(delay_5_y),
    .Y(delay_6_y));
 BUFx2_ASAP7_75t_R delay_7 (.A(delay_6_y),
    .Y(delay_7_y));
 BUFx2_ASAP7_75t_R delay_8 (.A(delay_7_y),
    .Y(delay_8_y));
 BUFx2_ASAP7_75t_R delay_9 (.A(delay_8_y),
    .Y(delay_9_y));
 BUFx2_ASAP7_75t_R delay_10 (.A(delay_9_y),
    .Y(delay_10_y));
 BUFx2_ASAP7_75t_R delay_11 (.A(delay_10_y),
    .Y(delay_11_y));
 BUFx2_ASAP7_75t_R delay_12 (.A(delay_11_y),
    .Y(delay_12_y));
 BUFx2_ASAP7_75t_R delay_13 (.A(delay_12_y),
    .Y(delay_13_y));
 BUFx2_ASAP7_75t_R delay_14 (.A(delay_13_y),
    .Y(delay_14_y));
 BUFx2_ASAP7_75t_R delay_15 (.A(delay_14_y),
    .Y(delay_15_y));
 BUFx2_ASAP7_75t_R delay_16 (.A(delay_15_y),
    .Y(delay_16_y));
 BUFx2_ASAP7_75t_R delay_17 (.A(delay_16_y),
    .Y(delay_17_y));
 BUFx2_ASAP7_75t_R delay_18 (.A(delay_17_y),
    .Y(delay_18_y));
 BUFx2_ASAP7_75t_R delay_19 (.A(delay_18_y),
    .Y(delay_19_y));
 BUFx2_ASAP7_75t_R delay_20 (.A(delay_19_y),
    .Y(delay_20_y));
 BUFx2_ASAP7_75t_R delay_21 (.A(delay_20_y),
    .Y(delay_21_y));
 BUFx2_ASAP7_75t_R delay_22 (.A(delay_21_y),
    .Y(delay_22_y));
 BUFx2_ASAP7_75t_R delay_23 (.A(delay_22_y),
    .Y(delay_23_y));
 BUFx4_ASAP7_75t_R buffer_leaf (.A(delay_23_y),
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
endmodule
