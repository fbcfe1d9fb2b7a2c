module rc_decision_pipe (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        sample_active,
  input  logic        sample_sign,
  input  logic [10:0] sample_magnitude,
  input  logic [21:0] sample_dist0,
  input  logic [21:0] sample_dist1,
  input  logic [4:0]  sample_step,
  input  logic        sample_half,

  input  logic [3:0]  choice_bits,
  input  logic        across_decision,

  output logic        input_clock,
  output logic [7:1]  stage_clock,
  output logic        input_active,
  output logic [21:0] input_dist0,
  output logic        input_sign,
  output logic [10:0] input_magnitude,
  output logic        post_active,
  output logic        described_active,

  output logic signed [rc_lane_pkg::DELTA_WIDTH-1:0] stage3_delta,
  output logic signed [rc_lane_pkg::DELTA_WIDTH-1:0] stage4_delta,
  output logic        stage2_step0,
  output logic        stage3_step0,
  output logic        post_step0,
  output logic        decided_step0,
  output logic        stage2_half,
  output logic        stage3_half,
  output logic        stage4_half,
  output logic        stage2_sign,
  output logic        stage3_sign,
  output logic        stage4_sign,
  output logic        post_sign,

  output logic        decision,
  output logic signed [rc_lane_pkg::DELTA_WIDTH-1:0] distortion_delta
);

  import rc_lane_pkg::*;

  typedef logic signed [DELTA_WIDTH-1:0] delta_t;

  // stage valids, ungated
  logic stage2_active;
  logic stage3_active;
  logic stage4_active;
  logic stage5_active;
  logic decided_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_active <= 1'b0;
      stage2_active <= 1'b0;
      stage3_active <= 1'b0;
      stage4_active <= 1'b0;
      stage5_active <= 1'b0;
      post_active <= 1'b0;
      decided_active <= 1'b0;
      described_active <= 1'b0;
    end else if (!hold) begin
      input_active <= sample_active;
      stage2_active <= input_active;
      stage3_active <= stage2_active;
      stage4_active <= stage3_active;
      stage5_active <= stage4_active;
      post_active <= stage5_active;
      decided_active <= post_active;
      described_active <= decided_active;
    end
  end

  // one clock gate per stage
  logic [7:0] stage_enable;

  assign stage_enable = {decided_active, post_active, stage5_active, stage4_active,
                         stage3_active, stage2_active, input_active, sample_active};

  rc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      ((stage_enable[0] & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  for (genvar i = 1; i < 8; i++) begin : g_gate
    rc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_enable[i] & ~hold) | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[i])
    );
  end

  // input registers
  logic [21:0] input_dist1;
  logic [4:0]  input_step;
  logic        input_half;

  always_ff @(posedge input_clock) begin
    if (reset) begin
      input_sign <= 1'b0;
      input_magnitude <= '0;
      input_dist0 <= '0;
      input_dist1 <= '0;
      input_step <= '0;
      input_half <= 1'b0;
    end else begin
      input_sign <= sample_sign;
      input_magnitude <= sample_magnitude;
      input_dist0 <= sample_dist0;
      input_dist1 <= sample_dist1;
      input_step <= sample_step;
      input_half <= sample_half;
    end
  end

  // carries to the later stages
  delta_t stage2_delta;
  delta_t stage5_delta;
  delta_t post_delta;
  logic   stage4_step0;
  logic   stage5_step0;
  logic   stage5_sign;

  always_ff @(posedge stage_clock[1]) begin
    if (reset) begin
      stage2_delta <= '0;
      stage2_step0 <= 1'b0;
      stage2_half <= 1'b0;
      stage2_sign <= 1'b0;
    end else begin
      stage2_delta <= delta_t'({1'b0, input_dist1}) - delta_t'({1'b0, input_dist0});
      stage2_step0 <= input_step == '0;
      stage2_half <= input_half;
      stage2_sign <= input_sign;
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    if (reset) begin
      stage3_delta <= '0;
      stage3_step0 <= 1'b0;
      stage3_half <= 1'b0;
      stage3_sign <= 1'b0;
    end else begin
      stage3_delta <= stage2_delta;
      stage3_step0 <= stage2_step0;
      stage3_half <= stage2_half;
      stage3_sign <= stage2_sign;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    if (reset) begin
      stage4_delta <= '0;
      stage4_step0 <= 1'b0;
      stage4_half <= 1'b0;
      stage4_sign <= 1'b0;
    end else begin
      stage4_delta <= stage3_delta;
      stage4_step0 <= stage3_step0;
      stage4_half <= stage3_half;
      stage4_sign <= stage3_sign;
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    if (reset) begin
      stage5_delta <= '0;
      stage5_step0 <= 1'b0;
      stage5_sign <= 1'b0;
    end else begin
      stage5_delta <= stage4_delta;
      stage5_step0 <= stage4_step0;
      stage5_sign <= stage4_sign;
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      post_delta <= '0;
      post_step0 <= 1'b0;
      post_sign <= 1'b0;
    end else begin
      post_delta <= stage5_delta;
      post_step0 <= stage5_step0;
      post_sign <= stage5_sign;
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    if (reset) begin
      decided_step0 <= 1'b0;
    end else begin
      decided_step0 <= post_step0;
    end
  end

  // the recurrence, selected by the own previous choice and unit k - 1's
  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      decision <= 1'b0;
    end else begin
      decision <= choice_bits[{decision, across_decision}];
    end
  end

  assign distortion_delta = decision ? post_delta : '0;

endmodule
