// the three lanes fed the same samples, tables and stops in every cycle; differ rises when their sum
// pulses part, so the cost unit can take the lanes' sums as one pulse
module rc_lane_sum_align (
  input  logic                                            clk,
  input  logic                                            hold,
  input  rc_pkg::sample_t [rc_pkg::SAMPLES_PER_CYCLE-1:0] samples,
  input  rc_pkg::table_t  [1:0]                           tables,
  output logic                                            differ
);

  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = ~started;

  logic [2:0] sum_valid;

  for (genvar lane = 0; lane < 3; lane++) begin : gen_lane
    logic         word_valid_next;
    logic         word_valid;
    logic [127:0] word_data;
    logic         word_first;
    logic         word_last;
    logic [31:0]  dsum;
    logic [31:0]  rsum;
    logic [39:0]  jsum;

    rc_lane #(.LANE(lane)) u_lane (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (1'b0),
      .hold            (hold),
      .samples         (samples),
      .tables          (tables),
      .word_valid_next (word_valid_next),
      .word_valid      (word_valid),
      .word_data       (word_data),
      .word_first      (word_first),
      .word_last       (word_last),
      .sum_valid       (sum_valid[lane]),
      .dsum            (dsum),
      .rsum            (rsum),
      .jsum            (jsum)
    );
  end

  assign differ = started & (sum_valid != 3'b000) & (sum_valid != 3'b111);

endmodule
