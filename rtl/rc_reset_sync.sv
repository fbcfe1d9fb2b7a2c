module rc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;
  logic reset_q;

  // both edges of reset_n are synchronized, so the ports and the logic leave
  // and enter reset on a clock edge and never glitch into a running neighbour
  always_ff @(posedge clk) begin
    stage1_n <= reset_n;
    stage2_n <= stage1_n;
    reset_q <= ~stage2_n;
  end

  // scan takes the reset straight from the pin
  assign reset = scan_mode ? ~reset_n : reset_q;

endmodule
