// -----------------------------------------------------------------------------
// rndv_engine.v : stitched netlist with one flop left out of shift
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

 // Fault: the second flop of chain 5 has its scan enable tied low
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(scan_clk),
    .QN(chain0_flop0_q),
    .D(reply_data[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(scan_clk),
    .QN(chain0_flop1_q),
    .D(reply_data[1]),
    .SE(scan_en),
    .SI(chain0_flop0_q));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(scan_clk),
    .QN(chain0_flop2_q),
    .D(reply_data[2]),
    .SE(scan_en),
    .SI(chain0_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_flop2_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(scan_clk),
    .QN(chain1_flop0_q),
    .D(reply_data[3]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(scan_clk),
    .QN(chain1_flop1_q),
    .D(reply_data[4]),
    .SE(scan_en),
    .SI(chain1_flop0_q));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(scan_clk),
    .QN(chain1_flop2_q),
    .D(reply_data[5]),
    .SE(scan_en),
    .SI(chain1_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_flop2_q),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(scan_clk),
    .QN(chain2_flop0_q),
    .D(reply_data[6]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(scan_clk),
    .QN(chain2_flop1_q),
    .D(reply_data[7]),
    .SE(scan_en),
    .SI(chain2_flop0_q));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(scan_clk),
    .QN(chain2_flop2_q),
    .D(reply_data[8]),
    .SE(scan_en),
    .SI(chain2_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(chain2_flop2_q),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(scan_clk),
    .QN(chain3_flop0_q),
    .D(reply_data[9]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(scan_clk),
    .QN(chain3_flop1_q),
    .D(reply_data[10]),
    .SE(scan_en),
    .SI(chain3_flop0_q));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(scan_clk),
    .QN(chain3_flop2_q),
    .D(reply_data[11]),
    .SE(scan_en),
    .SI(chain3_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(chain3_flop2_q),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(scan_clk),
    .QN(chain4_flop0_q),
    .D(reply_data[12]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(scan_clk),
    .QN(chain4_flop1_q),
    .D(reply_data[13]),
    .SE(scan_en),
    .SI(chain4_flop0_q));
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(scan_clk),
    .QN(chain4_flop2_q),
    .D(reply_data[14]),
    .SE(scan_en),
    .SI(chain4_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(chain4_flop2_q),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(scan_clk),
    .QN(chain5_flop0_q),
    .D(reply_data[15]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(scan_clk),
    .QN(chain5_flop1_q),
    .D(reply_data[16]),
    .SE(1'b0),
    .SI(chain5_flop0_q));
 SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(scan_clk),
    .QN(chain5_flop2_q),
    .D(reply_data[17]),
    .SE(scan_en),
    .SI(chain5_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(chain5_flop2_q),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(scan_clk),
    .QN(chain6_flop0_q),
    .D(reply_data[18]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(scan_clk),
    .QN(chain6_flop1_q),
    .D(reply_data[19]),
    .SE(scan_en),
    .SI(chain6_flop0_q));
 SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(scan_clk),
    .QN(chain6_flop2_q),
    .D(reply_data[20]),
    .SE(scan_en),
    .SI(chain6_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(chain6_flop2_q),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(scan_clk),
    .QN(chain7_flop0_q),
    .D(reply_data[21]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(scan_clk),
    .QN(chain7_flop1_q),
    .D(reply_data[22]),
    .SE(scan_en),
    .SI(chain7_flop0_q));
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(scan_clk),
    .QN(chain7_flop2_q),
    .D(reply_data[23]),
    .SE(scan_en),
    .SI(chain7_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(chain7_flop2_q),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(scan_clk),
    .QN(chain8_flop0_q),
    .D(reply_data[24]),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(scan_clk),
    .QN(chain8_flop1_q),
    .D(reply_data[25]),
    .SE(scan_en),
    .SI(chain8_flop0_q));
 SDFHx1_ASAP7_75t_R chain8_flop2 (.CLK(scan_clk),
    .QN(chain8_flop2_q),
    .D(reply_data[26]),
    .SE(scan_en),
    .SI(chain8_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_8 (.A(chain8_flop2_q),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(scan_clk),
    .QN(chain9_flop0_q),
    .D(reply_data[27]),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(scan_clk),
    .QN(chain9_flop1_q),
    .D(reply_data[28]),
    .SE(scan_en),
    .SI(chain9_flop0_q));
 SDFHx1_ASAP7_75t_R chain9_flop2 (.CLK(scan_clk),
    .QN(chain9_flop2_q),
    .D(reply_data[29]),
    .SE(scan_en),
    .SI(chain9_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_9 (.A(chain9_flop2_q),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(scan_clk),
    .QN(chain10_flop0_q),
    .D(reply_data[30]),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(scan_clk),
    .QN(chain10_flop1_q),
    .D(reply_data[31]),
    .SE(scan_en),
    .SI(chain10_flop0_q));
 SDFHx1_ASAP7_75t_R chain10_flop2 (.CLK(scan_clk),
    .QN(chain10_flop2_q),
    .D(reply_data[32]),
    .SE(scan_en),
    .SI(chain10_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_10 (.A(chain10_flop2_q),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(scan_clk),
    .QN(chain11_flop0_q),
    .D(reply_data[33]),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(scan_clk),
    .QN(chain11_flop1_q),
    .D(reply_data[34]),
    .SE(scan_en),
    .SI(chain11_flop0_q));
 SDFHx1_ASAP7_75t_R chain11_flop2 (.CLK(scan_clk),
    .QN(chain11_flop2_q),
    .D(reply_data[35]),
    .SE(scan_en),
    .SI(chain11_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_11 (.A(chain11_flop2_q),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R chain12_flop0 (.CLK(scan_clk),
    .QN(chain12_flop0_q),
    .D(reply_data[36]),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R chain12_flop1 (.CLK(scan_clk),
    .QN(chain12_flop1_q),
    .D(reply_data[37]),
    .SE(scan_en),
    .SI(chain12_flop0_q));
 SDFHx1_ASAP7_75t_R chain12_flop2 (.CLK(scan_clk),
    .QN(chain12_flop2_q),
    .D(reply_data[38]),
    .SE(scan_en),
    .SI(chain12_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_12 (.A(chain12_flop2_q),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R chain13_flop0 (.CLK(scan_clk),
    .QN(chain13_flop0_q),
    .D(reply_data[39]),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R chain13_flop1 (.CLK(scan_clk),
    .QN(chain13_flop1_q),
    .D(reply_data[40]),
    .SE(scan_en),
    .SI(chain13_flop0_q));
 SDFHx1_ASAP7_75t_R chain13_flop2 (.CLK(scan_clk),
    .QN(chain13_flop2_q),
    .D(reply_data[41]),
    .SE(scan_en),
    .SI(chain13_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_13 (.A(chain13_flop2_q),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R chain14_flop0 (.CLK(scan_clk),
    .QN(chain14_flop0_q),
    .D(reply_data[42]),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R chain14_flop1 (.CLK(scan_clk),
    .QN(chain14_flop1_q),
    .D(reply_data[43]),
    .SE(scan_en),
    .SI(chain14_flop0_q));
 SDFHx1_ASAP7_75t_R chain14_flop2 (.CLK(scan_clk),
    .QN(chain14_flop2_q),
    .D(reply_data[44]),
    .SE(scan_en),
    .SI(chain14_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_14 (.A(chain14_flop2_q),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R chain15_flop0 (.CLK(scan_clk),
    .QN(chain15_flop0_q),
    .D(reply_data[45]),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R chain15_flop1 (.CLK(scan_clk),
    .QN(chain15_flop1_q),
    .D(reply_data[46]),
    .SE(scan_en),
    .SI(chain15_flop0_q));
 SDFHx1_ASAP7_75t_R chain15_flop2 (.CLK(scan_clk),
    .QN(chain15_flop2_q),
    .D(reply_data[47]),
    .SE(scan_en),
    .SI(chain15_flop1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_15 (.A(chain15_flop2_q),
    .Y(scan_out[15]));
endmodule
