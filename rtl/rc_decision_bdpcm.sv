module rc_decision_bdpcm #(
  parameter int LANE = rc_pkg::LANE_HOR
) (
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  logic                                                  scan_en,
  input  logic                                                  hold,
  input  logic                                                  sample_active,
  input  rc_pkg::sample_t                                       sample,
  input  rc_pkg::table_t [1:0]                                  tables,

  input  rc_lane_pkg::part_t   [1:0][2:0]                       part,
  input  rc_lane_pkg::first_t  [1:0]                            first,
  input  rc_lane_pkg::parity_t [1:0]                            parity,
  input  rc_lane_pkg::third_t  [1:0]                            third,
  input  rc_lane_pkg::step_t   [1:0][rc_lane_pkg::BYPASS_STEPS-1:0] bypass,

  // unit k - 1 (unit k - 2 for the older choice), or the neighbour line
  input  logic [rc_lane_pkg::CANDIDATE_WIDTH-1:0]               across_candidates,
  input  logic [7:0]                                            across_flags,
  input  logic                                                  across_decision,
  input  logic                                                  older_across_decision,
  input  rc_lane_pkg::level_t                                   across_level,
  input  logic [1:0]                                            across_coded,

  output logic [rc_lane_pkg::CANDIDATE_WIDTH-1:0]               candidates,
  output logic [7:0]                                            flags,
  output logic                                                  decision,
  output rc_lane_pkg::level_t                                   level,
  output logic [1:0]                                            coded,

  // the decided stage as it loads, for the neighbour line
  output logic                                                  post_active,
  output logic                                                  post_step0,
  output rc_lane_pkg::level_t                                   next_level,
  output logic [1:0]                                            next_flags,

  output rc_lane_pkg::delta_t                                   distortion_step,
  output logic                                                  described_active,
  output rc_lane_pkg::coded_t                                   word_value,
  output logic [rc_lane_pkg::DESCRIPTOR_WIDTH-1:0]              descriptor
);

  import rc_lane_pkg::*;

  logic [7:1] stage_clock;
  logic [7:1] active;
  delta_t     stage2_delta;
  delta_t     stage3_delta;
  logic [3:0] stage4_bits;

  rc_decision_pipe u_pipe (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .hold            (hold),
    .sample_active   (sample_active),
    .sample_dist0    (sample.dist0),
    .sample_dist1    (sample.dist1),
    .choice_bits     (stage4_bits),
    .across_decision (across_decision),
    .stage_clock     (stage_clock),
    .active          (active),
    .stage2_delta    (stage2_delta),
    .stage3_delta    (stage3_delta),
    .decision        (decision),
    .distortion_step (distortion_step)
  );

  assign post_active = active[5];
  assign described_active = active[7];

  // input stage: the rounded-down candidate level
  level_t input_level0;
  logic   input_sign;
  logic   input_step0;
  logic   input_half;
  logic   input_along;
  level_t magnitude0;

  assign magnitude0 = level_t'({1'b0, sample.mag});

  always_ff @(posedge stage_clock[1]) begin
    if (reset) begin
      input_level0 <= '0;
      input_sign <= 1'b0;
      input_step0 <= 1'b0;
      input_half <= 1'b0;
      input_along <= 1'b0;
    end else begin
      input_level0 <= sample.sign ? -magnitude0 : magnitude0;
      input_sign <= sample.sign;
      input_step0 <= sample.step == '0;
      input_half <= sample.half;
      input_along <= (LANE == rc_pkg::LANE_HOR) ? ~sample.cols : sample.cols;
    end
  end

  // stage 2: own coded value against each choice of the neighbour it is
  // differenced with, and the growth class of the step between candidates
  level_t          stage2_level0;
  logic [1:0]      stage2_negative;
  logic [1:0]      stage2_zero0;
  logic [1:0]      stage2_zero1;
  logic [1:0][2:0] stage2_class;
  logic [1:0]      stage2_step_valid;
  logic [3:0]      stage2_bypass_index;
  logic            stage2_sign;
  logic            stage2_step0;
  logic            stage2_half;
  logic            stage2_along;

  logic [CANDIDATE_WIDTH-1:0] previous_view;
  logic [CANDIDATE_WIDTH-1:0] reference_view;
  level_t                     reference_base;
  coded_t                     reference_step;
  coded_t                     zero1_difference;
  logic [1:0]                 negative;
  logic [1:0]                 zero0;
  logic [1:0]                 zero1;
  logic [1:0][2:0]            class_bits;
  logic [1:0][4:0]            step_bits;

  assign previous_view = input_step0 ? '0 : {1'b1, stage2_sign, stage2_level0};
  assign reference_view = input_along ? previous_view : across_candidates;
  assign reference_base = reference_view[LEVEL_WIDTH-1:0];
  assign reference_step = reference_view[LEVEL_WIDTH+1] ? (reference_view[LEVEL_WIDTH] ? -coded_t'(1) : coded_t'(1)) : '0;
  assign zero1_difference = input_sign ? coded_t'(1) : -coded_t'(1);

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      coded_t                difference;
      logic [SIZE_WIDTH-1:0] size;
      logic                  away;
      difference = coded_t'(input_level0) - coded_t'(reference_base) - (x == 1 ? reference_step : '0);
      negative[x] = difference[CODED_WIDTH-1];
      size = negative[x] ? SIZE_WIDTH'(-difference) : SIZE_WIDTH'(difference);
      zero0[x] = difference == '0;
      zero1[x] = difference == zero1_difference;
      away = negative[x] == input_sign;
      class_bits[x] = away ? growth_class(size, 2'sd0) : growth_class(size, -2'sd1);
      step_bits[x] = away ? bypass_step(size, 2'd1) : bypass_step(size, 2'd0);
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    if (reset) begin
      stage2_level0 <= '0;
      stage2_negative <= '0;
      stage2_zero0 <= '0;
      stage2_zero1 <= '0;
      stage2_class <= '0;
      stage2_step_valid <= '0;
      stage2_bypass_index <= '0;
      stage2_sign <= 1'b0;
      stage2_step0 <= 1'b0;
      stage2_half <= 1'b0;
      stage2_along <= 1'b0;
    end else begin
      stage2_level0 <= input_level0;
      stage2_negative <= negative;
      stage2_zero0 <= zero0;
      stage2_zero1 <= zero1;
      stage2_class <= class_bits;
      stage2_step_valid <= {step_bits[1][4], step_bits[0][4]};
      stage2_bypass_index <= step_bits[0][4] ? step_bits[0][3:0] : step_bits[1][3:0];
      stage2_sign <= input_sign;
      stage2_step0 <= input_step0;
      stage2_half <= input_half;
      stage2_along <= input_along;
    end
  end

  assign candidates = {1'b1, stage2_sign, stage2_level0};

  // stage 3: compares where both candidates are nonzero, and the coded
  // value flags {negative, nonzero} by choice
  logic [7:0] stage3_flags;
  logic [7:0] stage3_previous_flags;
  logic [7:0] stage3_across_flags;
  logic [1:0] stage3_growth;
  logic [1:0] stage3_zero0;
  logic [1:0] stage3_zero1;
  logic       stage3_sign;
  logic       stage3_step0;
  logic       stage3_half;
  logic       stage3_along;
  level_t     stage3_level0;

  logic [7:0] own_flags;
  logic [1:0] growth_bits;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      own_flags[2 * x +: 2] = {stage2_negative[x], ~stage2_zero0[x]};
      own_flags[4 + 2 * x +: 2] = {stage2_zero0[x] ? stage2_sign : stage2_negative[x], ~stage2_zero1[x]};
    end
  end

  // The magnitudes of the two choices differ by at most two and the
  // bypass steps are at least four apart, so one lookup serves both.
  step_t bypass_value;

  always_comb begin
    bypass_value = '0;
    for (int k = 0; k < BYPASS_STEPS; k++) begin
      if (stage2_bypass_index == 4'(k)) begin
        bypass_value = bypass[stage2_half][k];
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      compare_t value;
      compare_t step_value;
      logic     invert;
      invert = stage2_negative[x] ^ stage2_sign;
      if (stage2_class[x][2]) begin
        value = compare_t'(first[stage2_half]);
      end else if (stage2_class[x][1]) begin
        value = compare_t'(third[stage2_half]);
      end else begin
        value = compare_t'(parity[stage2_half]);
      end
      step_value = stage2_step_valid[x] ? compare_t'({1'b0, bypass_value}) : '0;
      growth_bits[x] = below_zero(compare_t'(stage2_delta), value, invert ^ stage2_class[x][0],
                                  step_value, invert, '0, 1'b0);
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    if (reset) begin
      stage3_flags <= '0;
      stage3_previous_flags <= '0;
      stage3_across_flags <= '0;
      stage3_growth <= '0;
      stage3_zero0 <= '0;
      stage3_zero1 <= '0;
      stage3_sign <= 1'b0;
      stage3_step0 <= 1'b0;
      stage3_half <= 1'b0;
      stage3_along <= 1'b0;
      stage3_level0 <= '0;
    end else begin
      stage3_flags <= own_flags;
      stage3_previous_flags <= stage2_step0 ? '0 : stage3_flags;
      stage3_across_flags <= across_flags;
      stage3_growth <= growth_bits;
      stage3_zero0 <= stage2_zero0;
      stage3_zero1 <= stage2_zero1;
      stage3_sign <= stage2_sign;
      stage3_step0 <= stage2_step0;
      stage3_half <= stage2_half;
      stage3_along <= stage2_along;
      stage3_level0 <= stage2_level0;
    end
  end

  assign flags = stage3_flags;

  // stage 4: older choices pick the neighbours' coded values, then compares
  // where a candidate is zero. The compares are indexed by the choice of the
  // neighbour that the unit is differenced with, which fixes their sign cost.
  logic [3:0]      bits;
  logic            previous_older;
  logic            across_older;
  part_t [2:0]     part_half;
  logic [1:0][2:0][rc_pkg::SCALED_COST_WIDTH-1:0] sign_own;

  assign previous_older = stage3_along ? decision : across_decision;
  assign across_older = stage3_along ? across_decision : older_across_decision;
  assign part_half = part[stage3_half];

  for (genvar own = 0; own < 2; own++) begin : g_sign_own
    logic sign_bit;
    assign sign_bit = stage3_zero0[own] ? stage3_sign : ~stage3_sign;
    for (genvar s = 0; s < 3; s++) begin : g_context
      assign sign_own[own][s] = tables[stage3_half].scaled[rc_pkg::CTX_SIGN_BDPCM + s][sign_bit];
    end
  end

  // every bit is written once below, at an index that depends on the direction; the default keeps a
  // reader of the RTL from taking the indexed writes for a loop through bits
  always_comb begin
    bits = '0;
    for (int own = 0; own < 2; own++) begin
      for (int other = 0; other < 2; other++) begin
        logic       j;
        logic       k;
        logic [1:0] previous_flag;
        logic [1:0] across_flag;
        logic [2:0] pair;
        logic       zero_bit;
        j = stage3_along ? 1'(own) : 1'(other);
        k = stage3_along ? 1'(other) : 1'(own);
        previous_flag = stage3_previous_flags[2 * (2 * int'(j) + int'(previous_older)) +: 2];
        across_flag = stage3_across_flags[2 * (2 * int'(k) + int'(across_older)) +: 2];
        pair = context_pair(previous_flag[0], previous_flag[1], across_flag[0], across_flag[1]);
        zero_bit = below_zero(compare_t'(stage3_delta), compare_t'(part_half[pair_nsig(pair)]), stage3_zero1[own],
                              compare_t'({1'b0, sign_own[own][pair_sign(pair)]}), stage3_zero1[own],
                              '0, 1'b0);
        bits[2 * int'(j) + int'(k)] = (stage3_zero0[own] | stage3_zero1[own]) ? zero_bit : stage3_growth[own];
      end
    end
  end

  logic            stage4_sign;
  logic            stage4_step0;
  logic            stage4_along;
  level_t          stage4_level0;

  always_ff @(posedge stage_clock[4]) begin
    if (reset) begin
      stage4_bits <= '0;
      stage4_sign <= 1'b0;
      stage4_step0 <= 1'b0;
      stage4_along <= 1'b0;
      stage4_level0 <= '0;
    end else begin
      stage4_bits <= bits;
      stage4_sign <= stage3_sign;
      stage4_step0 <= stage3_step0;
      stage4_along <= stage3_along;
      stage4_level0 <= stage3_level0;
    end
  end

  // decision stage
  logic       post_sign;
  logic       post_along;
  level_t     post_level0;

  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      post_sign <= 1'b0;
      post_step0 <= 1'b0;
      post_along <= 1'b0;
      post_level0 <= '0;
    end else begin
      post_sign <= stage4_sign;
      post_step0 <= stage4_step0;
      post_along <= stage4_along;
      post_level0 <= stage4_level0;
    end
  end

  // decided stage: level and coded value
  level_t     decided_level;
  coded_t     decided_coded;
  logic       decided_step0;
  level_t     reference_level;
  level_t     level_step;
  coded_t     next_coded;

  assign level_step = decision ? (post_sign ? -level_t'(1) : level_t'(1)) : '0;
  assign reference_level = post_along ? (post_step0 ? '0 : decided_level) : across_level;
  assign next_level = post_level0 + level_step;
  assign next_coded = coded_t'(post_level0) - coded_t'(reference_level) + coded_t'(level_step);
  assign next_flags = {next_coded[CODED_WIDTH-1], next_coded != '0};

  always_ff @(posedge stage_clock[6]) begin
    if (reset) begin
      decided_level <= '0;
      decided_coded <= '0;
      decided_step0 <= 1'b0;
    end else begin
      decided_level <= next_level;
      decided_coded <= next_coded;
      decided_step0 <= post_step0;
    end
  end

  assign level = decided_level;

  // contexts and bins of the coded value
  logic [1:0]                  described_view;
  logic [1:0]                  previous_coded;
  logic [DESCRIPTOR_WIDTH-1:0] chosen_bins;

  assign previous_coded = decided_step0 ? '0 : described_view;

  always_comb begin
    logic [SIZE_WIDTH-1:0] size;
    logic                  negative_coded;
    negative_coded = decided_coded[CODED_WIDTH-1];
    size = negative_coded ? SIZE_WIDTH'(-decided_coded) : SIZE_WIDTH'(decided_coded);
    chosen_bins = {context_pair(previous_coded[0], previous_coded[1], across_coded[0], across_coded[1]),
                   size != '0, negative_coded, size > 12'd1, size[0], size > 12'd3, bypass_class(size, 2'd0)};
  end

  always_ff @(posedge stage_clock[7]) begin
    if (reset) begin
      described_view <= '0;
      word_value <= '0;
      descriptor <= '0;
    end else begin
      described_view <= {decided_coded[CODED_WIDTH-1], decided_coded != '0};
      word_value <= decided_coded;
      descriptor <= chosen_bins;
    end
  end

  assign coded = described_view;

endmodule
