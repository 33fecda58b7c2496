module slvt_heavy (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv0 (.A(n1),
    .Y(n2));
 NOR2xp33_ASAP7_75t_SL u_nor (.A(n2),
    .B(a),
    .Y(n3));
 INVx1_ASAP7_75t_R u_inv1 (.A(n3),
    .Y(n4));
 AND2x2_ASAP7_75t_L u_and (.A(n4),
    .B(b),
    .Y(n5));
 BUFx2_ASAP7_75t_R u_buf (.A(n5),
    .Y(y));
endmodule
