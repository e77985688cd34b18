// Two scan chains, the second with a flop whose SE pin is tied low

module scan_bad (core_clk,
    axi_clk,
    core_rst_n,
    axi_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input axi_clk;
 input core_rst_n;
 input axi_rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated;
 wire a1;
 wire a2;
 wire a3;
 wire b1;
 wire b2;
 wire b3;
 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk),
    .ENA(low),
    .SE(scan_mode),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R a_0 (.CLK(gated),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a1));
 SDFHx1_ASAP7_75t_L a_1 (.CLK(gated),
    .D(low),
    .SE(scan_en),
    .SI(a1),
    .QN(a2));
 BUFx2_ASAP7_75t_R a_buffer (.A(a2),
    .Y(a3));
 SDFHx1_ASAP7_75t_SL a_2 (.CLK(gated),
    .D(low),
    .SE(scan_en),
    .SI(a3),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R b_0 (.CLK(axi_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b1));
 SDFHx1_ASAP7_75t_R b_1 (.CLK(axi_clk),
    .D(low),
    .SE(low),
    .SI(b1),
    .QN(b2));
 INVx1_ASAP7_75t_R b_inverter (.A(b2),
    .Y(b3));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(axi_clk),
    .D(low),
    .SE(scan_en),
    .SI(b3),
    .QN(scan_out[1]));
endmodule
