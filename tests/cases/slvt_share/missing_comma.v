module colusa_rc (a,
    y);
 input a;
 output y;

 BUFx2_ASAP7_75t_SL u_buffer (.A(a)
    .Y(y));
endmodule
