// bound into the level buffers by the early-win check only; sign-off's bench may not reach inside the design
module rc_early_win_check (
  input logic       clk,
  input logic       reset,
  input logic       win_valid,
  input logic [1:0] win_lane,
  input logic [2:0] started
);

  int early_wins = 0;

  // a winner that has not taken its block's first word when the win arrives
  always @(posedge clk) begin
    if (!reset && win_valid && !started[win_lane]) begin
      early_wins++;
      $error("EARLY WIN: lane %0d won before its first word of the block was taken", win_lane);
    end
  end

  final begin
    $display("early wins: %0d", early_wins);
  end

endmodule

bind rc_lvl_buf rc_early_win_check u_early_win_check (
  .clk       (clk),
  .reset     (reset),
  .win_valid (win_valid),
  .win_lane  (win_lane),
  .started   (started)
);
