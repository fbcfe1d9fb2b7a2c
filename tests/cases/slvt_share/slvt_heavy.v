module colusa_rc (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx2_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n2),
    .Y(y));
 AND2x2_ASAP7_75t_R u_spare_and (.A(a),
    .B(b),
    .Y());
 INVx1_ASAP7_75t_L u_spare_invert (.A(a),
    .Y());
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
endmodule
