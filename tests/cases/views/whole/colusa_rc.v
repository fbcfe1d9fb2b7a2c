module colusa_rc (clk);
  input clk;
endmodule
