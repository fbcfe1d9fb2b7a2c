// one lane fed with every sequence of blocks that the specification allows at its sample port, the lane
// enabled in each, and a pipeline stop free in every cycle; bad rises when the lane sends a block's sums
// ahead of its first word, or the next block's first word fewer than four cycles after those sums
module rc_lane_order #(
  parameter int LANE = rc_pkg::LANE_TS
) (
  input  logic                                            clk,
  input  logic                                            hold,
  input  logic                                            step,
  input  logic                                            end_request,
  input  logic                                            lines4_request,
  input  rc_pkg::sample_t [rc_pkg::SAMPLES_PER_CYCLE-1:0] sample_values,
  input  rc_pkg::table_t  [1:0]                           tables,
  output logic                                            bad
);

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;

  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = ~started;

  // sample tokens, held while the pipeline stops as the quantizer's outputs are
  // a block has at least four steps, and an even number when its stripes have four lines
  logic       in_block;
  logic [2:0] count;
  logic       block_lines4;
  logic       lines4_now;
  logic       end_allowed;
  logic       token_valid;
  logic       token_start;
  logic       token_end;
  logic       token_lines4;

  assign lines4_now = in_block ? block_lines4 : (S == 4) | lines4_request;
  assign end_allowed = (count >= 3'd3) & (~lines4_now | count[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_block <= 1'b0;
      count <= '0;
      block_lines4 <= 1'b0;
      token_valid <= 1'b0;
      token_start <= 1'b0;
      token_end <= 1'b0;
      token_lines4 <= 1'b0;
    end else if (!hold) begin
      token_valid <= step;
      token_start <= step & ~in_block;
      token_end <= step & end_request & end_allowed;
      token_lines4 <= lines4_now;
      if (step) begin
        in_block <= ~(end_request & end_allowed);
        count <= (end_request & end_allowed) ? 3'd0 : (count == 3'd7 ? 3'd6 : count + 3'd1);
        block_lines4 <= lines4_now;
      end
    end
  end

  rc_pkg::sample_t [S-1:0] samples;

  always_comb begin
    samples = sample_values;
    for (int k = 0; k < S; k++) begin
      samples[k].lane_en = 3'b111;
    end
    samples[0].valid = token_valid;
    samples[0].block_start = token_start;
    samples[0].block_end = token_end;
    samples[0].lines4 = token_lines4;
  end

  logic         word_valid;
  logic         word_first;
  logic         sum_valid;
  logic         word_valid_next;
  logic [127:0] word_data;
  logic         word_last;
  logic [31:0]  dsum;
  logic [31:0]  rsum;
  logic [39:0]  jsum;

  rc_lane #(.LANE(LANE)) u_lane (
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
    .sum_valid       (sum_valid),
    .dsum            (dsum),
    .rsum            (rsum),
    .jsum            (jsum)
  );

  // the level buffers take a word and the cost unit a sum only in a cycle without a stop
  logic       first_taken;
  logic       sum_taken;
  logic       owed;
  logic       summed;
  logic [2:0] since_sum;

  assign first_taken = word_valid & word_first & ~hold;
  assign sum_taken = sum_valid & ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 1'b0;
      summed <= 1'b0;
      since_sum <= '0;
    end else begin
      owed <= owed ^ first_taken ^ sum_taken;
      summed <= summed | sum_taken;
      since_sum <= sum_taken ? 3'd1 : (since_sum == 3'd7 ? 3'd7 : since_sum + 3'd1);
    end
  end

  assign bad = started & ((sum_taken & ~owed & ~first_taken)
                        | (first_taken & (owed | (summed & since_sum < 3'd4))));

endmodule
