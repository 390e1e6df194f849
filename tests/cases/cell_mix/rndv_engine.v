// -----------------------------------------------------------------------------
// rndv_engine.v : synthesized cells with too many SLVT cells
// -----------------------------------------------------------------------------
module rndv_engine (a, b, y);
 input a;
 input b;
 output y;

 NAND2xp5_ASAP7_75t_SL nand2xp5_0 (.A(a),
    .B(b),
    .Y(nand2xp5_0_y));
 NAND2xp5_ASAP7_75t_SL nand2xp5_1 (.A(a),
    .B(b),
    .Y(nand2xp5_1_y));
 NAND2xp5_ASAP7_75t_SL nand2xp5_2 (.A(a),
    .B(b),
    .Y(nand2xp5_2_y));
 NAND2xp5_ASAP7_75t_SL nand2xp5_3 (.A(a),
    .B(b),
    .Y(nand2xp5_3_y));
 INVx2_ASAP7_75t_SL invx2_4 (.A(a),
    .Y(invx2_4_y));
 INVx2_ASAP7_75t_SL invx2_5 (.A(a),
    .Y(invx2_5_y));
 NAND2xp5_ASAP7_75t_R nand2xp5_6 (.A(a),
    .B(b),
    .Y(nand2xp5_6_y));
 NAND2xp5_ASAP7_75t_R nand2xp5_7 (.A(a),
    .B(b),
    .Y(nand2xp5_7_y));
 NAND2xp5_ASAP7_75t_R nand2xp5_8 (.A(a),
    .B(b),
    .Y(nand2xp5_8_y));
 NAND2xp5_ASAP7_75t_R nand2xp5_9 (.A(a),
    .B(b),
    .Y(nand2xp5_9_y));
 NAND2xp5_ASAP7_75t_R nand2xp5_10 (.A(a),
    .B(b),
    .Y(nand2xp5_10_y));
 NAND2xp5_ASAP7_75t_R nand2xp5_11 (.A(a),
    .B(b),
    .Y(nand2xp5_11_y));
 DFFHQNx1_ASAP7_75t_R dffhqnx1_12 (.CLK(a),
    .D(b),
    .QN(dffhqnx1_12_q));
 DFFHQNx1_ASAP7_75t_R dffhqnx1_13 (.CLK(a),
    .D(b),
    .QN(dffhqnx1_13_q));
 assign y = a;
endmodule
