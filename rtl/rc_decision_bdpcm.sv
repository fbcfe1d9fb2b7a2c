module rc_decision_bdpcm #(
  parameter int LANE = rc_pkg::LANE_HOR
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  sample_active,
  input  logic                  sample_sign,
  input  logic [10:0]           sample_magnitude,
  input  logic [21:0]           sample_dist0,
  input  logic [21:0]           sample_dist1,
  input  logic [4:0]            sample_step,
  input  logic                  sample_cols,
  input  logic                  sample_half,

  input  logic signed [1:0][5:0][1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0] significance,
  input  logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           first_growth,
  input  logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           parity_growth,
  input  logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           third_growth,
  input  logic signed [1:0][rc_lane_pkg::BYPASS_STEPS-1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0] bypass_growth,

  // unit k - 1 (unit k - 2 for the older choice), or the neighbour line
  input  logic [rc_lane_pkg::BDPCM_CANDIDATE_WIDTH-1:0] across_candidates,
  input  logic [7:0]                                    across_flags,
  input  logic                                          across_decision,
  input  logic                                          older_across_decision,
  input  logic [rc_lane_pkg::LEVEL_WIDTH-1:0]           across_level,
  input  logic [1:0]                                    across_coded,

  output logic [rc_lane_pkg::BDPCM_CANDIDATE_WIDTH-1:0] candidates,
  output logic [7:0]                                    flags,
  output logic                                          decision,
  output logic [rc_lane_pkg::LEVEL_WIDTH-1:0]           level,
  output logic [1:0]                                    coded,

  output logic                                          input_active,
  output logic [21:0]                                   input_dist0,
  output logic                                          post_active,
  output logic signed [rc_lane_pkg::DELTA_WIDTH-1:0]    distortion_delta,
  output logic [1:0]                                    decided_coded_flags,
  output logic                                          described_active,
  output logic [rc_lane_pkg::CODED_WIDTH-1:0]           word_value,
  output logic [rc_lane_pkg::DESCRIPTOR_WIDTH-1:0]      descriptor
);

  import rc_lane_pkg::*;

  typedef logic signed [CONSTANT_WIDTH-1:0] cost_t;
  typedef logic signed [DELTA_WIDTH-1:0] delta_t;
  typedef logic signed [LEVEL_WIDTH-1:0] level_t;
  typedef logic signed [CODED_WIDTH-1:0] coded_t;

  logic        input_clock;
  logic [7:1]  stage_clock;
  logic        input_sign;
  logic [10:0] input_magnitude;
  delta_t      stage3_delta;
  delta_t      stage4_delta;
  logic        stage2_step0;
  logic        stage3_step0;
  logic        post_step0;
  logic        decided_step0;
  logic        stage2_along;
  logic        stage4_along;
  logic        post_along;
  logic        stage3_half;
  logic        stage4_half;
  logic        stage2_sign;
  logic        stage3_sign;
  logic        stage4_sign;
  logic        post_sign;
  logic [3:0]  stage5_bits;

  rc_decision_pipe u_pipe (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .hold             (hold),
    .sample_active    (sample_active),
    .sample_sign      (sample_sign),
    .sample_magnitude (sample_magnitude),
    .sample_dist0     (sample_dist0),
    .sample_dist1     (sample_dist1),
    .sample_step      (sample_step),
    .sample_half      (sample_half),
    .choice_bits      (stage5_bits),
    .across_decision  (across_decision),
    .input_clock      (input_clock),
    .stage_clock      (stage_clock),
    .input_active     (input_active),
    .input_dist0      (input_dist0),
    .input_sign       (input_sign),
    .input_magnitude  (input_magnitude),
    .post_active      (post_active),
    .described_active (described_active),
    .stage3_delta     (stage3_delta),
    .stage4_delta     (stage4_delta),
    .stage2_step0     (stage2_step0),
    .stage3_step0     (stage3_step0),
    .post_step0       (post_step0),
    .decided_step0    (decided_step0),
    .stage2_half      (),
    .stage3_half      (stage3_half),
    .stage4_half      (stage4_half),
    .stage2_sign      (stage2_sign),
    .stage3_sign      (stage3_sign),
    .stage4_sign      (stage4_sign),
    .post_sign        (post_sign),
    .decision         (decision),
    .distortion_delta (distortion_delta)
  );

  // differences along the stripe or across it
  logic input_cols;
  logic stage3_along;
  logic stage5_along;

  always_ff @(posedge input_clock) begin
    if (reset) begin
      input_cols <= 1'b0;
    end else begin
      input_cols <= sample_cols;
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    if (reset) begin
      stage2_along <= 1'b0;
    end else begin
      stage2_along <= (LANE == rc_pkg::LANE_HOR) ? ~input_cols : input_cols;
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    if (reset) begin
      stage3_along <= 1'b0;
    end else begin
      stage3_along <= stage2_along;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    if (reset) begin
      stage4_along <= 1'b0;
    end else begin
      stage4_along <= stage3_along;
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    if (reset) begin
      stage5_along <= 1'b0;
    end else begin
      stage5_along <= stage4_along;
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      post_along <= 1'b0;
    end else begin
      post_along <= stage5_along;
    end
  end

  // stage 2: candidate levels
  level_t stage2_level0;
  level_t stage2_level1;
  level_t magnitude0;
  level_t magnitude1;

  assign magnitude0 = level_t'({2'b00, input_magnitude});
  assign magnitude1 = magnitude0 + level_t'(1);

  always_ff @(posedge stage_clock[1]) begin
    if (reset) begin
      stage2_level0 <= '0;
      stage2_level1 <= '0;
    end else begin
      stage2_level0 <= input_sign ? -magnitude0 : magnitude0;
      stage2_level1 <= input_sign ? -magnitude1 : magnitude1;
    end
  end

  // stage 3: own coded value against each choice of the neighbour it is
  // differenced with, and the growth class of the step between candidates
  level_t          stage3_level0;
  level_t          stage3_level1;
  logic [1:0]      stage3_zero0;
  logic [1:0]      stage3_zero1;
  logic [1:0]      stage3_negative;
  logic [1:0]      stage3_invert;
  logic [1:0][2:0] stage3_class;
  logic [1:0][4:0] stage3_step;

  logic [BDPCM_CANDIDATE_WIDTH-1:0] previous_view;
  logic [BDPCM_CANDIDATE_WIDTH-1:0] reference_view;
  logic [1:0]      zero0;
  logic [1:0]      zero1;
  logic [1:0]      negative;
  logic [1:0]      invert;
  logic [1:0][2:0] class_bits;
  logic [1:0][4:0] step_bits;

  assign previous_view = stage2_step0 ? '0 : {stage3_level1, stage3_level0};
  assign reference_view = stage2_along ? previous_view : across_candidates;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      level_t                     reference;
      coded_t                     difference;
      logic [MAGNITUDE_WIDTH-1:0] reverse;
      logic [MAGNITUDE_WIDTH-1:0] size;
      logic                       away;
      reference = reference_view[LEVEL_WIDTH * x +: LEVEL_WIDTH];
      difference = coded_t'(stage2_level0) - coded_t'(reference);
      reverse = MAGNITUDE_WIDTH'(coded_t'(reference) - coded_t'(stage2_level0));
      negative[x] = difference[CODED_WIDTH-1];
      size = negative[x] ? reverse : difference[MAGNITUDE_WIDTH-1:0];
      zero0[x] = stage2_level0 == reference;
      zero1[x] = stage2_level1 == reference;
      away = negative[x] == stage2_sign;
      invert[x] = ~away;
      class_bits[x] = away ? growth_class(size, 2'sd0) : growth_class(size, -2'sd1);
      step_bits[x] = away ? bypass_step(size, 2'd1) : bypass_step(size, 2'd0);
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    if (reset) begin
      stage3_level0 <= '0;
      stage3_level1 <= '0;
      stage3_zero0 <= '0;
      stage3_zero1 <= '0;
      stage3_negative <= '0;
      stage3_invert <= '0;
      stage3_class <= '0;
      stage3_step <= '0;
    end else begin
      stage3_level0 <= stage2_level0;
      stage3_level1 <= stage2_level1;
      stage3_zero0 <= zero0;
      stage3_zero1 <= zero1;
      stage3_negative <= negative;
      stage3_invert <= invert;
      stage3_class <= class_bits;
      stage3_step <= step_bits;
    end
  end

  assign candidates = {stage3_level1, stage3_level0};

  // stage 4: compares where both candidates are nonzero, and the
  // neighbours' coded value flags {negative, nonzero} by choice
  logic [7:0] stage4_flags;
  logic [7:0] stage4_previous_flags;
  logic [7:0] stage4_across_flags;
  logic [1:0] stage4_growth_bits;
  logic [1:0] stage4_zero0;
  logic [1:0] stage4_zero1;
  level_t     stage4_level0;
  logic [7:0] own_flags;
  logic [1:0] growth_bits;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      own_flags[2 * x +: 2] = {stage3_negative[x], ~stage3_zero0[x]};
      own_flags[4 + 2 * x +: 2] = {stage3_zero0[x] ? stage3_sign : stage3_negative[x], ~stage3_zero1[x]};
    end
  end

  // One bypass step lookup serves both magnitudes. They differ by at most
  // two, and the step points are at least four apart.
  cost_t      bypass_step_value;
  logic [3:0] bypass_step_index;

  assign bypass_step_index = stage3_step[0][4] ? stage3_step[0][3:0] : stage3_step[1][3:0];
  always_comb begin
    bypass_step_value = '0;
    for (int k = 0; k < BYPASS_STEPS; k++) begin
      if (bypass_step_index == 4'(k)) begin
        bypass_step_value = bypass_growth[stage3_half][k];
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      cost_t value;
      cost_t step_value;
      if (stage3_class[x][2]) begin
        value = first_growth[stage3_half];
      end else if (stage3_class[x][1]) begin
        value = third_growth[stage3_half];
      end else begin
        value = parity_growth[stage3_half];
      end
      step_value = stage3_step[x][4] ? bypass_step_value : '0;
      growth_bits[x] = below_zero(stage3_delta, value, stage3_invert[x] ^ stage3_class[x][0],
                                  step_value, stage3_invert[x]);
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    if (reset) begin
      stage4_flags <= '0;
      stage4_previous_flags <= '0;
      stage4_across_flags <= '0;
      stage4_growth_bits <= '0;
      stage4_zero0 <= '0;
      stage4_zero1 <= '0;
      stage4_level0 <= '0;
    end else begin
      stage4_flags <= own_flags;
      stage4_previous_flags <= stage3_step0 ? '0 : stage4_flags;
      stage4_across_flags <= across_flags;
      stage4_growth_bits <= growth_bits;
      stage4_zero0 <= stage3_zero0;
      stage4_zero1 <= stage3_zero1;
      stage4_level0 <= stage3_level0;
    end
  end

  assign flags = stage4_flags;

  // stage 5: older choices pick the neighbours' coded values, then compares
  // where a candidate is zero
  logic [3:0] bits;
  level_t     stage5_level0;
  logic       previous_older;
  logic       across_older;

  assign previous_older = stage4_along ? decision : across_decision;
  assign across_older = stage4_along ? across_decision : older_across_decision;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 2; k++) begin
        logic [1:0] previous_flag;
        logic [1:0] across_flag;
        logic [2:0] pair;
        logic       own;
        logic       sign_bit;
        logic       zero_bit;
        previous_flag = stage4_previous_flags[2 * (2 * j + int'(previous_older)) +: 2];
        across_flag = stage4_across_flags[2 * (2 * k + int'(across_older)) +: 2];
        pair = context_pair(previous_flag[0], previous_flag[1], across_flag[0], across_flag[1]);
        own = stage4_along ? 1'(j) : 1'(k);
        sign_bit = stage4_zero0[own] ? stage4_sign : ~stage4_sign;
        zero_bit = below_zero(stage4_delta, significance[stage4_half][pair][sign_bit], stage4_zero1[own], '0, 1'b0);
        bits[2 * j + k] = (stage4_zero0[own] | stage4_zero1[own]) ? zero_bit : stage4_growth_bits[own];
      end
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    if (reset) begin
      stage5_bits <= '0;
      stage5_level0 <= '0;
    end else begin
      stage5_bits <= bits;
      stage5_level0 <= stage4_level0;
    end
  end

  // after the decision: level and coded value
  level_t post_level0;
  level_t decided_level;
  coded_t decided_coded;
  level_t reference_level;
  level_t level_step;

  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      post_level0 <= '0;
    end else begin
      post_level0 <= stage5_level0;
    end
  end

  assign reference_level = post_along ? (post_step0 ? '0 : decided_level) : across_level;
  assign level_step = decision ? (post_sign ? -level_t'(1) : level_t'(1)) : '0;

  always_ff @(posedge stage_clock[6]) begin
    if (reset) begin
      decided_level <= '0;
      decided_coded <= '0;
    end else begin
      decided_level <= post_level0 + level_step;
      decided_coded <= coded_t'(post_level0) - coded_t'(reference_level) + coded_t'(level_step);
    end
  end

  assign level = decided_level;
  assign decided_coded_flags = {decided_coded[CODED_WIDTH-1], decided_coded != '0};

  // contexts and bins of the coded value
  logic [1:0] previous_coded;
  logic [1:0] described_view;
  coded_t     described_word;
  logic [DESCRIPTOR_WIDTH-1:0] described_descriptor;
  logic [DESCRIPTOR_WIDTH-1:0] chosen_bins;

  assign previous_coded = decided_step0 ? '0 : described_view;

  always_comb begin
    logic [MAGNITUDE_WIDTH-1:0] size;
    size = decided_coded[CODED_WIDTH-1] ? MAGNITUDE_WIDTH'(-decided_coded) : decided_coded[MAGNITUDE_WIDTH-1:0];
    chosen_bins = {context_pair(previous_coded[0], previous_coded[1], across_coded[0], across_coded[1]),
                   decided_coded_flags[0], decided_coded_flags[1], size > 13'd1, size[0], size > 13'd3,
                   bypass_class(size, 2'd0)};
  end

  always_ff @(posedge stage_clock[7]) begin
    if (reset) begin
      described_view <= '0;
      described_word <= '0;
      described_descriptor <= '0;
    end else begin
      described_view <= decided_coded_flags;
      described_word <= decided_coded;
      described_descriptor <= chosen_bins;
    end
  end

  assign coded = described_view;
  assign word_value = described_word;
  assign descriptor = described_descriptor;

endmodule
