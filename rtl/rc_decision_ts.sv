module rc_decision_ts #(
  // the last unit tells the neighbour line where stripes start
  parameter bit LAST = 1'b0
) (
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  logic                                                  scan_en,
  input  logic                                                  hold,
  input  logic                                                  sample_active,
  input  rc_pkg::sample_t                                       sample,
  input  rc_pkg::table_t [1:0]                                  tables,

  input  rc_lane_pkg::part_t   [1:0][2:0]                       part,
  input  rc_lane_pkg::first_t  [1:0][2:0]                       first,
  input  rc_lane_pkg::parity_t [1:0]                            parity,
  input  rc_lane_pkg::third_t  [1:0]                            third,
  input  rc_lane_pkg::gt3_t    [1:0]                            gt3,
  input  rc_lane_pkg::step_t   [1:0][rc_lane_pkg::BYPASS_STEPS-1:0] bypass,

  // unit k - 1, or the neighbour line
  input  logic [rc_lane_pkg::VIEW_WIDTH-1:0]                    across_candidates,
  input  logic                                                  across_decision,

  output logic [rc_lane_pkg::VIEW_WIDTH-1:0]                    candidates,
  output logic                                                  decision,

  // the decided stage as it loads, for the neighbour line
  output logic                                                  post_active,
  output logic                                                  post_step0,
  output logic [rc_lane_pkg::LEVEL_WIDTH-1:0]                   next_level,

  output rc_lane_pkg::delta_t                                   distortion_step,
  output logic                                                  described_active,
  output rc_lane_pkg::level_t                                   word_value,
  output logic [rc_lane_pkg::DESCRIPTOR_WIDTH-1:0]              descriptor
);

  import rc_lane_pkg::*;

  typedef logic [MAG_WIDTH-1:0] magnitude_t;

  logic [7:1] stage_clock;
  logic [7:1] active;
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
    .stage2_delta    (),
    .stage3_delta    (stage3_delta),
    .decision        (decision),
    .distortion_step (distortion_step)
  );

  assign post_active = active[5];
  assign described_active = active[7];

  // input stage
  magnitude_t input_magnitude;
  logic       input_sign;
  logic       input_step0;
  logic       input_half;

  always_ff @(posedge stage_clock[1]) begin
    if (reset) begin
      input_magnitude <= '0;
      input_sign <= 1'b0;
      input_step0 <= 1'b0;
      input_half <= 1'b0;
    end else begin
      input_magnitude <= sample.mag;
      input_sign <= sample.sign;
      input_step0 <= sample.step == '0;
      input_half <= sample.half;
    end
  end

  // stage 2: place of p against a and context pair by neighbour choices,
  // own growth classes, bypass cost of a + 1
  logic [VIEW_WIDTH-1:0] previous_view;
  logic [1:0]            previous_order [2];
  logic [1:0]            across_order [2];
  logic [1:0]            previous_nonzero;
  logic [1:0]            across_nonzero;
  logic [SIZE_WIDTH-1:0] own_magnitude;
  logic [3:0]            lookup_class;
  logic [20:0]           lookup;

  logic [VIEW_WIDTH-1:0] stage2_view;
  logic [3:0][1:0]       stage2_case;
  logic [3:0][2:0]       stage2_pair;
  logic                  stage2_zero;
  logic [2:0]            stage2_class_low;
  logic [2:0]            stage2_class_high;
  logic [1:0]            stage2_step_valid;
  logic [3:0]            stage2_bypass_index;
  logic [4:0]            step_low;
  logic [4:0]            step_high;
  logic                  stage2_even;
  logic                  stage2_above_two;
  logic [20:0]           stage2_bypass;
  logic                  stage2_half;

  // order of p against a: 0 below, 1 equal, 2 one above, 3 further
  function automatic logic [1:0] order(input logic signed [MAG_WIDTH:0] difference);
    if (difference < 0) begin
      return 2'd0;
    end
    if (difference == '0) begin
      return 2'd1;
    end
    if (difference == 12'sd1) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] order_plus_one(input logic signed [MAG_WIDTH:0] difference);
    if (difference < -12'sd1) begin
      return 2'd0;
    end
    if (difference == -12'sd1) begin
      return 2'd1;
    end
    if (difference == '0) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  assign previous_view = input_step0 ? '0 : stage2_view;
  assign own_magnitude = SIZE_WIDTH'(input_magnitude);

  always_comb begin
    logic signed [MAG_WIDTH:0] previous_difference;
    logic signed [MAG_WIDTH:0] across_difference;
    previous_difference = $signed({1'b0, previous_view[MAG_WIDTH-1:0]}) - $signed({1'b0, input_magnitude});
    across_difference = $signed({1'b0, across_candidates[MAG_WIDTH-1:0]}) - $signed({1'b0, input_magnitude});
    previous_order[0] = order(previous_difference);
    previous_order[1] = previous_view[MAG_WIDTH] ? order_plus_one(previous_difference) : order(previous_difference);
    across_order[0] = order(across_difference);
    across_order[1] = across_candidates[MAG_WIDTH] ? order_plus_one(across_difference) : order(across_difference);
    previous_nonzero[0] = previous_view[MAG_WIDTH-1:0] != '0;
    previous_nonzero[1] = previous_nonzero[0] | previous_view[MAG_WIDTH];
    across_nonzero[0] = across_candidates[MAG_WIDTH-1:0] != '0;
    across_nonzero[1] = across_nonzero[0] | across_candidates[MAG_WIDTH];
  end

  assign lookup_class = bypass_class(own_magnitude, 2'd1);
  assign step_low = bypass_step(own_magnitude, 2'd1);
  assign step_high = bypass_step(own_magnitude, 2'd2);

  always_comb begin
    lookup = '0;
    for (int i = 0; i < BYPASS_CLASSES; i++) begin
      if (lookup_class == 4'(i)) begin
        lookup = tables[input_half].bypass[bypass_count(i)];
      end
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    if (reset) begin
      stage2_view <= '0;
      stage2_case <= '0;
      stage2_pair <= '0;
      stage2_zero <= 1'b0;
      stage2_class_low <= '0;
      stage2_class_high <= '0;
      stage2_step_valid <= '0;
      stage2_bypass_index <= '0;
      stage2_even <= 1'b0;
      stage2_above_two <= 1'b0;
      stage2_bypass <= '0;
      stage2_half <= 1'b0;
    end else begin
      stage2_view <= {input_sign, 1'b1, input_magnitude};
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 2; k++) begin
          stage2_case[2 * j + k] <= previous_order[j] > across_order[k] ? previous_order[j] : across_order[k];
          stage2_pair[2 * j + k] <= context_pair(previous_nonzero[j], previous_view[MAG_WIDTH+1],
                                                 across_nonzero[k], across_candidates[MAG_WIDTH+1]);
        end
      end
      stage2_zero <= input_magnitude == '0;
      stage2_class_low <= growth_class(own_magnitude, 2'sd0);
      stage2_class_high <= growth_class(own_magnitude, 2'sd1);
      stage2_step_valid <= {step_high[4], step_low[4]};
      stage2_bypass_index <= step_low[4] ? step_low[3:0] : step_high[3:0];
      stage2_even <= ~input_magnitude[0];
      stage2_above_two <= input_magnitude >= 11'd3;
      stage2_bypass <= lookup;
      stage2_half <= input_half;
    end
  end

  assign candidates = stage2_view;

  // stage 3: cost from magnitude 2 to a + 1
  span_t           stage3_span;
  logic [3:0][1:0] stage3_case;
  logic [3:0][2:0] stage3_pair;
  logic            stage3_zero;
  logic [2:0]      stage3_class_low;
  logic [2:0]      stage3_class_high;
  logic [1:0]      stage3_step_valid;
  logic [3:0]      stage3_bypass_index;
  logic            stage3_half;
  logic            stage3_sign;
  magnitude_t      stage3_magnitude;
  span_t           span;

  assign span = (stage2_even ? span_t'(parity[stage2_half]) : '0)
              + (stage2_above_two ? span_t'(gt3[stage2_half]) + span_t'({1'b0, stage2_bypass}) : '0);

  always_ff @(posedge stage_clock[3]) begin
    if (reset) begin
      stage3_span <= '0;
      stage3_case <= '0;
      stage3_pair <= '0;
      stage3_zero <= 1'b0;
      stage3_class_low <= '0;
      stage3_class_high <= '0;
      stage3_step_valid <= '0;
      stage3_bypass_index <= '0;
      stage3_half <= 1'b0;
      stage3_sign <= 1'b0;
      stage3_magnitude <= '0;
    end else begin
      stage3_span <= span;
      stage3_case <= stage2_case;
      stage3_pair <= stage2_pair;
      stage3_zero <= stage2_zero;
      stage3_class_low <= stage2_class_low;
      stage3_class_high <= stage2_class_high;
      stage3_step_valid <= stage2_step_valid;
      stage3_bypass_index <= stage2_bypass_index;
      stage3_half <= stage2_half;
      stage3_sign <= stage2_view[MAG_WIDTH+1];
      stage3_magnitude <= stage2_view[MAG_WIDTH-1:0];
    end
  end

  // stage 4: one compare for each choice of the two neighbours
  logic [3:0]  bits;
  first_t [2:0] first_half;
  part_t  [2:0] part_half;
  logic [2:0][rc_pkg::SCALED_COST_WIDTH-1:0] sign_half;
  third_t      third_half;
  parity_t     parity_half;

  assign first_half = first[stage3_half];
  assign part_half = part[stage3_half];
  assign third_half = third[stage3_half];
  assign parity_half = parity[stage3_half];

  for (genvar s = 0; s < 3; s++) begin : g_sign_half
    assign sign_half[s] = tables[stage3_half].scaled[rc_pkg::CTX_SIGN_TS + s][stage3_sign];
  end

  // one lookup serves a and a + 1, which never both end on a bypass step
  step_t bypass_value;

  always_comb begin
    bypass_value = '0;
    for (int k = 0; k < BYPASS_STEPS; k++) begin
      if (stage3_bypass_index == 4'(k)) begin
        bypass_value = bypass[stage3_half][k];
      end
    end
  end

  always_comb begin
    for (int combination = 0; combination < 4; combination++) begin
      logic [2:0] pair;
      logic [1:0] relation;
      logic [2:0] class_bits;
      logic       step_valid;
      compare_t   first_term;
      compare_t   x;
      compare_t   y;
      logic       invert_first;
      logic       invert_x;
      logic       invert_y;
      pair = stage3_pair[combination];
      relation = stage3_case[combination];
      class_bits = relation == 2'd0 ? stage3_class_low : stage3_class_high;
      step_valid = relation == 2'd0 ? stage3_step_valid[0] : stage3_step_valid[1];
      first_term = class_bits[2] ? compare_t'(first_half[pair_nsig(pair)]) : '0;
      x = class_bits[2] ? '0 : (class_bits[1] ? compare_t'(third_half) : compare_t'(parity_half));
      y = step_valid ? compare_t'({1'b0, bypass_value}) : '0;
      invert_first = 1'b0;
      invert_x = class_bits[0];
      invert_y = 1'b0;
      if (stage3_zero) begin
        first_term = relation == 2'd3 ? compare_t'(first_half[pair_nsig(pair)]) : '0;
        x = compare_t'(part_half[pair_nsig(pair)]);
        y = compare_t'({1'b0, sign_half[pair_sign(pair)]});
        invert_x = 1'b0;
      end else if (relation == 2'd1 || relation == 2'd2) begin
        first_term = compare_t'(first_half[pair_nsig(pair)]);
        x = '0;
        y = compare_t'(stage3_span);
        invert_first = relation == 2'd2;
        invert_x = 1'b0;
        invert_y = relation == 2'd2;
      end
      bits[combination] = below_zero(compare_t'(stage3_delta), first_term, invert_first, x, invert_x, y, invert_y);
    end
  end

  logic [3:0][1:0] stage4_case;
  logic [3:0][2:0] stage4_pair;
  logic            stage4_sign;
  magnitude_t      stage4_magnitude;

  always_ff @(posedge stage_clock[4]) begin
    if (reset) begin
      stage4_bits <= '0;
      stage4_case <= '0;
      stage4_pair <= '0;
      stage4_sign <= 1'b0;
      stage4_magnitude <= '0;
    end else begin
      stage4_bits <= bits;
      stage4_case <= stage3_case;
      stage4_pair <= stage3_pair;
      stage4_sign <= stage3_sign;
      stage4_magnitude <= stage3_magnitude;
    end
  end

  // decision stage: the context of the choices that were made
  logic [1:0] post_case;
  logic [2:0] post_pair;
  logic       post_sign;
  magnitude_t post_magnitude;

  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      post_case <= '0;
      post_pair <= '0;
      post_sign <= 1'b0;
      post_magnitude <= '0;
    end else begin
      post_case <= stage4_case[{decision, across_decision}];
      post_pair <= stage4_pair[{decision, across_decision}];
      post_sign <= stage4_sign;
      post_magnitude <= stage4_magnitude;
    end
  end

  if (LAST) begin : g_step0
    logic stage2_step0;
    logic stage3_step0;
    logic stage4_step0;

    always_ff @(posedge stage_clock[2]) begin
      if (reset) begin
        stage2_step0 <= 1'b0;
      end else begin
        stage2_step0 <= input_step0;
      end
    end

    always_ff @(posedge stage_clock[3]) begin
      if (reset) begin
        stage3_step0 <= 1'b0;
      end else begin
        stage3_step0 <= stage2_step0;
      end
    end

    always_ff @(posedge stage_clock[4]) begin
      if (reset) begin
        stage4_step0 <= 1'b0;
      end else begin
        stage4_step0 <= stage3_step0;
      end
    end

    always_ff @(posedge stage_clock[5]) begin
      if (reset) begin
        post_step0 <= 1'b0;
      end else begin
        post_step0 <= stage4_step0;
      end
    end
  end else begin : g_no_step0
    assign post_step0 = 1'b0;
  end

  // decided stage: the chosen level and its place against p
  magnitude_t chosen_magnitude;
  logic       chosen_negative;
  magnitude_t decided_magnitude;
  logic       decided_negative;
  logic       decided_below;
  logic       decided_equal;
  logic [2:0] decided_pair;

  assign chosen_magnitude = post_magnitude + magnitude_t'(decision);
  assign chosen_negative = post_sign & (chosen_magnitude != '0);
  assign next_level = {chosen_negative, chosen_magnitude};

  always_ff @(posedge stage_clock[6]) begin
    if (reset) begin
      decided_magnitude <= '0;
      decided_negative <= 1'b0;
      decided_below <= 1'b0;
      decided_equal <= 1'b0;
      decided_pair <= '0;
    end else begin
      decided_magnitude <= chosen_magnitude;
      decided_negative <= chosen_negative;
      decided_below <= decision ? post_case == 2'd3 : post_case >= 2'd2;
      decided_equal <= decision ? post_case == 2'd2 : post_case == 2'd1;
      decided_pair <= post_pair;
    end
  end

  // remapped bins of the chosen level
  logic [DESCRIPTOR_WIDTH-1:0] chosen_bins;

  always_comb begin
    logic [SIZE_WIDTH-1:0] wide;
    logic                  gt1;
    logic                  parity_bit;
    logic                  gt3_bit;
    logic [3:0]            class_index;
    wide = SIZE_WIDTH'(decided_magnitude);
    if (decided_equal) begin
      gt1 = 1'b0;
      parity_bit = 1'b1;
      gt3_bit = 1'b0;
      class_index = '0;
    end else if (decided_below) begin
      gt1 = decided_magnitude >= 11'd1;
      parity_bit = ~decided_magnitude[0];
      gt3_bit = decided_magnitude >= 11'd3;
      class_index = bypass_class(wide, 2'd1);
    end else begin
      gt1 = decided_magnitude >= 11'd2;
      parity_bit = decided_magnitude[0];
      gt3_bit = decided_magnitude >= 11'd4;
      class_index = bypass_class(wide, 2'd0);
    end
    chosen_bins = {decided_pair, decided_magnitude != '0, decided_negative, gt1, parity_bit, gt3_bit, class_index};
  end

  always_ff @(posedge stage_clock[7]) begin
    if (reset) begin
      word_value <= '0;
      descriptor <= '0;
    end else begin
      word_value <= decided_negative ? -level_t'({1'b0, decided_magnitude}) : level_t'({1'b0, decided_magnitude});
      descriptor <= chosen_bins;
    end
  end

endmodule
