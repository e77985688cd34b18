// Netlist with three SLVT cells of five

module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2x1_ASAP7_75t_SL first (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL second (.A(n1),
    .Y(n2));
 NOR2x1_ASAP7_75t_L third (.A(n2),
    .B(a),
    .Y(n3));
 BUFx2_ASAP7_75t_SL fourth (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_R fifth (.A(n4),
    .Y(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
