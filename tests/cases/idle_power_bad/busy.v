// Shift register whose every flop toggles in both testbench runs

module busy (core_clk, data, result);
 input core_clk;
 input data;
 output result;
 wire q0, q1, q2, q3, q4, q5, q6;
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(core_clk), .D(data), .QN(q0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(core_clk), .D(q0), .QN(q1));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(core_clk), .D(q1), .QN(q2));
 DFFHQNx1_ASAP7_75t_R r3 (.CLK(core_clk), .D(q2), .QN(q3));
 DFFHQNx1_ASAP7_75t_R r4 (.CLK(core_clk), .D(q3), .QN(q4));
 DFFHQNx1_ASAP7_75t_R r5 (.CLK(core_clk), .D(q4), .QN(q5));
 DFFHQNx1_ASAP7_75t_R r6 (.CLK(core_clk), .D(q5), .QN(q6));
 DFFHQNx1_ASAP7_75t_R r7 (.CLK(core_clk), .D(q6), .QN(result));
endmodule
