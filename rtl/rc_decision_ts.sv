module rc_decision_ts (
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
  input  logic                  sample_half,
  input  rc_pkg::table_t [1:0]  tables,

  input  logic signed [1:0][5:0][1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0] significance,
  input  logic signed [1:0][2:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]      first_growth,
  input  logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           parity_growth,
  input  logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           third_growth,
  input  logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           gt3_growth,
  input  logic signed [1:0][rc_lane_pkg::BYPASS_STEPS-1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0] bypass_growth,

  // unit k - 1, or the neighbour line for unit 0
  input  logic [rc_lane_pkg::TS_CANDIDATE_WIDTH-1:0] across_candidates,
  input  logic                                       across_decision,
  input  logic [rc_lane_pkg::CODED_VIEW_WIDTH-1:0]   across_coded,

  output logic [rc_lane_pkg::TS_CANDIDATE_WIDTH-1:0] candidates,
  output logic                                       decision,
  output logic [rc_lane_pkg::LEVEL_WIDTH-1:0]        level,
  output logic [rc_lane_pkg::CODED_VIEW_WIDTH-1:0]   coded,

  output logic                                       input_active,
  output logic [21:0]                                input_dist0,
  output logic                                       post_active,
  output logic signed [rc_lane_pkg::DELTA_WIDTH-1:0] distortion_delta,
  output logic                                       described_active,
  output logic [rc_lane_pkg::CODED_WIDTH-1:0]        word_value,
  output logic [rc_lane_pkg::DESCRIPTOR_WIDTH-1:0]   descriptor
);

  import rc_lane_pkg::*;

  typedef logic signed [CONSTANT_WIDTH-1:0] cost_t;
  typedef logic signed [DELTA_WIDTH-1:0] delta_t;
  typedef logic signed [CODED_WIDTH-1:0] coded_t;

  logic [7:1] stage_clock;
  logic [10:0] input_magnitude;
  delta_t     stage4_delta;
  logic       stage2_step0;
  logic       decided_step0;
  logic       stage2_half;
  logic       stage3_half;
  logic       stage4_half;
  logic       stage2_sign;
  logic       stage4_sign;
  logic       post_sign;
  logic [3:0] stage5_bits;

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
    .input_clock      (),
    .stage_clock      (stage_clock),
    .input_active     (input_active),
    .input_dist0      (input_dist0),
    .input_sign       (),
    .input_magnitude  (input_magnitude),
    .post_active      (post_active),
    .described_active (described_active),
    .stage3_delta     (),
    .stage4_delta     (stage4_delta),
    .stage2_step0     (stage2_step0),
    .stage3_step0     (),
    .post_step0       (),
    .decided_step0    (decided_step0),
    .stage2_half      (stage2_half),
    .stage3_half      (stage3_half),
    .stage4_half      (stage4_half),
    .stage2_sign      (stage2_sign),
    .stage3_sign      (),
    .stage4_sign      (stage4_sign),
    .post_sign        (post_sign),
    .decision         (decision),
    .distortion_delta (distortion_delta)
  );

  // stage 2: own magnitude
  logic [10:0] stage2_magnitude;

  always_ff @(posedge stage_clock[1]) begin
    if (reset) begin
      stage2_magnitude <= '0;
    end else begin
      stage2_magnitude <= input_magnitude;
    end
  end

  // stage 3: place of p against a and context pair by neighbour choices,
  // own growth classes, bypass cost of a + 1
  logic [13:0] previous_view;
  logic [1:0]  previous_order [2];
  logic [1:0]  across_order [2];
  logic [1:0]  previous_nonzero;
  logic [1:0]  across_nonzero;
  logic [12:0] own_magnitude;
  logic [3:0]  lookup_class;
  logic [20:0] lookup;

  logic [13:0]     stage3_candidates;
  logic [3:0][1:0] stage3_case;
  logic [3:0][2:0] stage3_pair;
  logic            stage3_zero;
  logic [2:0]      stage3_class_low;
  logic [4:0]      stage3_step_low;
  logic [2:0]      stage3_class_high;
  logic [4:0]      stage3_step_high;
  logic            stage3_even;
  logic            stage3_above_two;
  logic [20:0]     stage3_bypass;
  logic [10:0]     stage3_magnitude;

  // order of p against a (0 below, 1 equal, 2 one above, 3 further)
  function automatic logic [1:0] order(input logic signed [12:0] difference);
    if (difference < 0) begin
      return 2'd0;
    end
    if (difference == 13'sd0) begin
      return 2'd1;
    end
    if (difference == 13'sd1) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] order_plus_one(input logic signed [12:0] difference);
    if (difference < -13'sd1) begin
      return 2'd0;
    end
    if (difference == -13'sd1) begin
      return 2'd1;
    end
    if (difference == 13'sd0) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  assign previous_view = stage2_step0 ? '0 : stage3_candidates;
  assign own_magnitude = {2'b00, stage2_magnitude};

  always_comb begin
    logic signed [12:0] previous_difference;
    logic signed [12:0] across_difference;
    previous_difference = $signed({1'b0, previous_view[11:0]}) - $signed(own_magnitude);
    across_difference = $signed({1'b0, across_candidates[11:0]}) - $signed(own_magnitude);
    previous_order[0] = order(previous_difference);
    previous_order[1] = previous_view[12] ? order_plus_one(previous_difference) : order(previous_difference);
    across_order[0] = order(across_difference);
    across_order[1] = across_candidates[12] ? order_plus_one(across_difference) : order(across_difference);
    previous_nonzero[0] = previous_view[11:0] != '0;
    previous_nonzero[1] = previous_nonzero[0] | previous_view[12];
    across_nonzero[0] = across_candidates[11:0] != '0;
    across_nonzero[1] = across_nonzero[0] | across_candidates[12];
  end

  assign lookup_class = bypass_class(own_magnitude, 2'd1);

  always_comb begin
    lookup = '0;
    for (int i = 0; i < BYPASS_CLASSES; i++) begin
      if (lookup_class == 4'(i)) begin
        lookup = tables[stage2_half].bypass[bypass_count(i)];
      end
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    if (reset) begin
      stage3_candidates <= '0;
      stage3_case <= '0;
      stage3_pair <= '0;
      stage3_zero <= 1'b0;
      stage3_class_low <= '0;
      stage3_step_low <= '0;
      stage3_class_high <= '0;
      stage3_step_high <= '0;
      stage3_even <= 1'b0;
      stage3_above_two <= 1'b0;
      stage3_bypass <= '0;
      stage3_magnitude <= '0;
    end else begin
      stage3_candidates <= {stage2_sign, 1'b1, 1'b0, stage2_magnitude};
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 2; k++) begin
          stage3_case[2 * j + k] <= previous_order[j] > across_order[k] ? previous_order[j] : across_order[k];
          stage3_pair[2 * j + k] <= context_pair(previous_nonzero[j], previous_view[13],
                                                 across_nonzero[k], across_candidates[13]);
        end
      end
      stage3_zero <= stage2_magnitude == '0;
      stage3_class_low <= growth_class(own_magnitude, 2'sd0);
      stage3_step_low <= bypass_step(own_magnitude, 2'd1);
      stage3_class_high <= growth_class(own_magnitude, 2'sd1);
      stage3_step_high <= bypass_step(own_magnitude, 2'd2);
      stage3_even <= ~stage2_magnitude[0];
      stage3_above_two <= stage2_magnitude >= 11'd3;
      stage3_bypass <= lookup;
      stage3_magnitude <= stage2_magnitude;
    end
  end

  assign candidates = stage3_candidates;

  // stage 4: cost from magnitude 2 to a + 1
  cost_t           stage4_span;
  logic [3:0][1:0] stage4_case;
  logic [3:0][2:0] stage4_pair;
  logic            stage4_zero;
  logic [2:0]      stage4_class_low;
  logic [4:0]      stage4_step_low;
  logic [2:0]      stage4_class_high;
  logic [4:0]      stage4_step_high;
  logic [10:0]     stage4_magnitude;
  cost_t           span;

  assign span = (stage3_even ? parity_growth[stage3_half] : '0)
              + (stage3_above_two ? gt3_growth[stage3_half] + cost_t'({1'b0, stage3_bypass}) : '0);

  always_ff @(posedge stage_clock[3]) begin
    if (reset) begin
      stage4_span <= '0;
      stage4_case <= '0;
      stage4_pair <= '0;
      stage4_zero <= 1'b0;
      stage4_class_low <= '0;
      stage4_step_low <= '0;
      stage4_class_high <= '0;
      stage4_step_high <= '0;
      stage4_magnitude <= '0;
    end else begin
      stage4_span <= span;
      stage4_case <= stage3_case;
      stage4_pair <= stage3_pair;
      stage4_zero <= stage3_zero;
      stage4_class_low <= stage3_class_low;
      stage4_step_low <= stage3_step_low;
      stage4_class_high <= stage3_class_high;
      stage4_step_high <= stage3_step_high;
      stage4_magnitude <= stage3_magnitude;
    end
  end

  // stage 5: one compare for each choice of the two neighbours
  logic [3:0]  bits;
  logic [10:0] stage5_magnitude;

  // one lookup serves a and a + 1, which never both end on a bypass step
  cost_t      bypass_step_value;
  logic [3:0] bypass_step_index;

  assign bypass_step_index = stage4_step_low[4] ? stage4_step_low[3:0] : stage4_step_high[3:0];

  always_comb begin
    bypass_step_value = '0;
    for (int k = 0; k < BYPASS_STEPS; k++) begin
      if (bypass_step_index == 4'(k)) begin
        bypass_step_value = bypass_growth[stage4_half][k];
      end
    end
  end

  always_comb begin
    for (int combination = 0; combination < 4; combination++) begin
      logic [2:0] pair;
      logic [1:0] relation;
      logic [2:0] class_bits;
      logic       step_valid;
      cost_t      first;
      cost_t      x;
      cost_t      y;
      logic       invert_x;
      logic       invert_y;
      pair = stage4_pair[combination];
      relation = stage4_case[combination];
      first = first_growth[stage4_half][pair_nsig(pair)];
      class_bits = relation == 2'd0 ? stage4_class_low : stage4_class_high;
      step_valid = relation == 2'd0 ? stage4_step_low[4] : stage4_step_high[4];
      if (class_bits[2]) begin
        x = first;
      end else if (class_bits[1]) begin
        x = third_growth[stage4_half];
      end else begin
        x = parity_growth[stage4_half];
      end
      invert_x = class_bits[0];
      y = step_valid ? bypass_step_value : '0;
      invert_y = 1'b0;
      if (stage4_zero) begin
        x = significance[stage4_half][pair][stage4_sign];
        invert_x = 1'b0;
        y = relation == 2'd3 ? first : '0;
      end else if (relation == 2'd1 || relation == 2'd2) begin
        x = first;
        y = stage4_span;
        invert_x = relation == 2'd2;
        invert_y = relation == 2'd2;
      end
      bits[combination] = below_zero(stage4_delta, x, invert_x, y, invert_y);
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    if (reset) begin
      stage5_bits <= '0;
      stage5_magnitude <= '0;
    end else begin
      stage5_bits <= bits;
      stage5_magnitude <= stage4_magnitude;
    end
  end

  // after the decision: the chosen magnitude
  logic [10:0] post_magnitude;
  logic [11:0] decided_magnitude;
  logic        decided_negative;
  logic [11:0] chosen_magnitude;

  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      post_magnitude <= '0;
    end else begin
      post_magnitude <= stage5_magnitude;
    end
  end

  assign chosen_magnitude = {1'b0, post_magnitude} + {11'b0, decision};

  always_ff @(posedge stage_clock[6]) begin
    if (reset) begin
      decided_magnitude <= '0;
      decided_negative <= 1'b0;
    end else begin
      decided_magnitude <= chosen_magnitude;
      decided_negative <= post_sign & (chosen_magnitude != '0);
    end
  end

  assign level = {decided_negative, decided_magnitude};

  // contexts, remapping and bins of the chosen level
  logic [12:0] previous_coded;
  logic [11:0] previous_magnitude;
  logic [11:0] across_magnitude;
  logic        below;
  logic        equal;
  logic [DESCRIPTOR_WIDTH-1:0] chosen_bins;
  logic [12:0] described_view;
  coded_t      described_word;
  logic [DESCRIPTOR_WIDTH-1:0] described_descriptor;

  assign previous_coded = decided_step0 ? '0 : described_view;
  assign previous_magnitude = previous_coded[11:0];
  assign across_magnitude = across_coded[11:0];
  assign below = (decided_magnitude < previous_magnitude) | (decided_magnitude < across_magnitude);
  assign equal = ~below & ((decided_magnitude == previous_magnitude) | (decided_magnitude == across_magnitude));

  always_comb begin
    logic [MAGNITUDE_WIDTH-1:0] wide;
    logic gt1;
    logic parity;
    logic gt3;
    logic [3:0] class_index;
    wide = {1'b0, decided_magnitude};
    if (equal) begin
      gt1 = 1'b0;
      parity = 1'b1;
      gt3 = 1'b0;
      class_index = '0;
    end else if (below) begin
      gt1 = decided_magnitude >= 12'd1;
      parity = ~decided_magnitude[0];
      gt3 = decided_magnitude >= 12'd3;
      class_index = bypass_class(wide, 2'd1);
    end else begin
      gt1 = decided_magnitude >= 12'd2;
      parity = decided_magnitude[0];
      gt3 = decided_magnitude >= 12'd4;
      class_index = bypass_class(wide, 2'd0);
    end
    chosen_bins = {context_pair(previous_magnitude != '0, previous_coded[12], across_magnitude != '0, across_coded[12]),
                   decided_magnitude != '0, decided_negative, gt1, parity, gt3, class_index};
  end

  always_ff @(posedge stage_clock[7]) begin
    if (reset) begin
      described_view <= '0;
      described_word <= '0;
      described_descriptor <= '0;
    end else begin
      described_view <= {decided_negative, decided_magnitude};
      described_word <= decided_negative ? -coded_t'({2'b00, decided_magnitude}) : coded_t'({2'b00, decided_magnitude});
      described_descriptor <= chosen_bins;
    end
  end

  assign coded = described_view;
  assign word_value = described_word;
  assign descriptor = described_descriptor;

endmodule
