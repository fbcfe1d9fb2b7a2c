module rc_lane #(
  parameter int LANE = 0
) (
  input  logic                                             clk,
  input  logic                                             reset,
  input  logic                                             scan_en,
  input  logic                                             hold,
  input  rc_pkg::sample_t [rc_pkg::SAMPLES_PER_CYCLE-1:0]  samples,
  input  rc_pkg::table_t  [1:0]                            tables,
  output logic                                             word_valid_next,
  output logic                                             word_valid,
  output logic [127:0]                                     word_data,
  output logic                                             word_first,
  output logic                                             word_last,
  output logic                                             sum_valid,
  output logic [31:0]                                      dsum,
  output logic [31:0]                                      rsum,
  output logic [39:0]                                      jsum
);

  import rc_lane_pkg::*;

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;
  localparam int TAPS = SUM_TAPS + WORD_DELAY - 1;

  // column token of unit 0, from its input stage to the word register
  logic [TAPS-1:0] token_valid;
  logic [TAPS-1:0] token_enabled;
  logic [TAPS-1:0] token_first;
  logic [TAPS-1:0] token_last;
  logic [TAPS-1:0] token_lines4;
  logic [TAPS-1:0] token_odd;
  logic [SUM_TAPS-1:0] token_half;
  logic token_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
    end else if (!hold) begin
      token_valid <= {token_valid[TAPS-2:0], samples[0].valid};
    end
  end

  rc_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (((samples[0].valid | (|token_valid)) & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (token_clock)
  );

  always_ff @(posedge token_clock) begin
    if (reset) begin
      token_enabled <= '0;
      token_first <= '0;
      token_last <= '0;
      token_lines4 <= '0;
      token_odd <= '0;
      token_half <= '0;
    end else begin
      token_enabled <= {token_enabled[TAPS-2:0], samples[0].lane_en[LANE]};
      token_first <= {token_first[TAPS-2:0], samples[0].block_start};
      token_last <= {token_last[TAPS-2:0], samples[0].block_end};
      token_lines4 <= {token_lines4[TAPS-2:0], samples[0].lines4};
      token_odd <= {token_odd[TAPS-2:0], samples[0].step[0]};
      token_half <= {token_half[SUM_TAPS-2:0], samples[0].half};
    end
  end

  logic [TAPS-1:0] column;

  assign column = token_valid & token_enabled;

  // per-unit results used by the deskew and the sums
  logic [S-1:0]                         input_active;
  logic [S-1:0][21:0]                   input_dist0;
  logic [S-1:0]                         post_active;
  logic signed [S-1:0][DELTA_WIDTH-1:0] distortion_delta;
  logic [S-1:0]                         described_active;
  logic [S-1:0][CODED_WIDTH-1:0]        word_value;
  logic [S-1:0][DESCRIPTOR_WIDTH-1:0]   descriptor;
  logic [S-1:0]                         sample_active;

  for (genvar k = 0; k < S; k++) begin : g_active
    assign sample_active[k] = samples[k].valid & samples[k].lane_en[LANE];
  end

  typedef logic signed [CONSTANT_WIDTH-1:0] cost_t;

  if (LANE == rc_pkg::LANE_TS) begin : g_ts

    // cost constants of both table halves
    cost_t [1:0][5:0][1:0]         significance;
    cost_t [1:0][2:0]              first_growth;
    cost_t [1:0]                   parity_growth;
    cost_t [1:0]                   third_growth;
    cost_t [1:0]                   gt3_growth;
    cost_t [1:0][BYPASS_STEPS-1:0] bypass_growth;

    rc_lane_table #(.LANE(LANE)) u_table (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .hold          (hold),
      .load          (|input_active),
      .tables        (tables),
      .significance  (significance),
      .first_growth  (first_growth),
      .parity_growth (parity_growth),
      .third_growth  (third_growth),
      .gt3_growth    (gt3_growth),
      .bypass_growth (bypass_growth)
    );

    // views of each unit for unit k + 1
    logic [S-2:0][TS_CANDIDATE_WIDTH-1:0] candidates;
    logic [S-2:0]                         decision;
    logic [S-2:0][CODED_VIEW_WIDTH-1:0]   coded;
    logic [LEVEL_WIDTH-1:0]               last_level;
    logic [LEVEL_WIDTH-1:0]               line_candidate;
    logic [CODED_VIEW_WIDTH-1:0]          line_coded;

    for (genvar k = 0; k < S; k++) begin : g_unit
      logic [TS_CANDIDATE_WIDTH-1:0] across_candidates;
      logic                          across_decision;
      logic [CODED_VIEW_WIDTH-1:0]   across_coded;

      // unit 0 takes its across neighbour from the neighbour line, whose
      // level is decided, so both of its choices are the same
      if (k == 0) begin : g_from_line
        assign across_candidates = {line_candidate[LEVEL_WIDTH-1], 1'b0, line_candidate[LEVEL_WIDTH-2:0]};
        assign across_decision = 1'b0;
        assign across_coded = line_coded;
      end else begin : g_from_unit
        assign across_candidates = candidates[k-1];
        assign across_decision = decision[k-1];
        assign across_coded = coded[k-1];
      end

      if (k < S - 1) begin : g_inner
        rc_decision_ts u_unit (
          .clk               (clk),
          .reset             (reset),
          .scan_en           (scan_en),
          .hold              (hold),
          .sample_active     (sample_active[k]),
          .sample_sign       (samples[k].sign),
          .sample_magnitude  (samples[k].mag),
          .sample_dist0      (samples[k].dist0),
          .sample_dist1      (samples[k].dist1),
          .sample_step       (samples[k].step),
          .sample_half       (samples[k].half),
          .tables            (tables),
          .significance      (significance),
          .first_growth      (first_growth),
          .parity_growth     (parity_growth),
          .third_growth      (third_growth),
          .gt3_growth        (gt3_growth),
          .bypass_growth     (bypass_growth),
          .across_candidates (across_candidates),
          .across_decision   (across_decision),
          .across_coded      (across_coded),
          .candidates        (candidates[k]),
          .decision          (decision[k]),
          .level             (),
          .coded             (coded[k]),
          .input_active      (input_active[k]),
          .input_dist0       (input_dist0[k]),
          .post_active       (post_active[k]),
          .distortion_delta  (distortion_delta[k]),
          .described_active  (described_active[k]),
          .word_value        (word_value[k]),
          .descriptor        (descriptor[k])
        );
      end else begin : g_last
        rc_decision_ts u_unit (
          .clk               (clk),
          .reset             (reset),
          .scan_en           (scan_en),
          .hold              (hold),
          .sample_active     (sample_active[k]),
          .sample_sign       (samples[k].sign),
          .sample_magnitude  (samples[k].mag),
          .sample_dist0      (samples[k].dist0),
          .sample_dist1      (samples[k].dist1),
          .sample_step       (samples[k].step),
          .sample_half       (samples[k].half),
          .tables            (tables),
          .significance      (significance),
          .first_growth      (first_growth),
          .parity_growth     (parity_growth),
          .third_growth      (third_growth),
          .gt3_growth        (gt3_growth),
          .bypass_growth     (bypass_growth),
          .across_candidates (across_candidates),
          .across_decision   (across_decision),
          .across_coded      (across_coded),
          .candidates        (),
          .decision          (),
          .level             (last_level),
          .coded             (),
          .input_active      (input_active[k]),
          .input_dist0       (input_dist0[k]),
          .post_active       (post_active[k]),
          .distortion_delta  (distortion_delta[k]),
          .described_active  (described_active[k]),
          .word_value        (word_value[k]),
          .descriptor        (descriptor[k])
        );
      end
    end

    // last line of each stripe, for unit 0 of the next
    rc_lane_neighbour_line #(.ENTRY_WIDTH(LEVEL_WIDTH), .CODED_LSB(0)) u_neighbour_line (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .hold                (hold),
      .read_sample_active  (sample_active[0]),
      .read_sample_step    (samples[0].step),
      .read_sample_line    (samples[0].line),
      .write_sample_active (sample_active[S-1]),
      .write_sample_step   (samples[S-1].step),
      .write_entry         (last_level),
      .candidate_entry     (line_candidate),
      .flag_entry          (),
      .level_entry         (),
      .coded_entry         (line_coded)
    );

  end else begin : g_bdpcm

    // cost constants of both table halves
    cost_t [1:0][5:0][1:0]         significance;
    cost_t [1:0][0:0]              first_growth;
    cost_t [1:0]                   parity_growth;
    cost_t [1:0]                   third_growth;
    cost_t [1:0][BYPASS_STEPS-1:0] bypass_growth;

    rc_lane_table #(.LANE(LANE)) u_table (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .hold          (hold),
      .load          (|input_active),
      .tables        (tables),
      .significance  (significance),
      .first_growth  (first_growth),
      .parity_growth (parity_growth),
      .third_growth  (third_growth),
      .gt3_growth    (),
      .bypass_growth (bypass_growth)
    );

    // views of each unit for units k + 1 and k + 2
    logic [S-2:0][BDPCM_CANDIDATE_WIDTH-1:0] candidates;
    logic [S-2:0][7:0]                       flags;
    logic [S-2:0]                            decision;
    logic [S-2:0][LEVEL_WIDTH-1:0]           level;
    logic [S-2:0][1:0]                       coded;
    logic [LEVEL_WIDTH-1:0]                  last_level;
    logic [1:0]                              last_flags;
    logic [LEVEL_WIDTH-1:0]                  line_candidate;
    logic [1:0]                              line_flag;
    logic [LEVEL_WIDTH-1:0]                  line_level;
    logic [1:0]                              line_coded;

    for (genvar k = 0; k < S; k++) begin : g_unit
      logic [BDPCM_CANDIDATE_WIDTH-1:0] across_candidates;
      logic [7:0]                       across_flags;
      logic                             across_decision;
      logic                             older_across_decision;
      logic [LEVEL_WIDTH-1:0]           across_level;
      logic [1:0]                       across_coded;

      // unit 0 takes its across neighbour from the neighbour line, whose
      // level is decided, so both of its choices are the same
      if (k == 0) begin : g_from_line
        assign across_candidates = {line_candidate, line_candidate};
        assign across_flags = {4{line_flag}};
        assign across_decision = 1'b0;
        assign across_level = line_level;
        assign across_coded = line_coded;
      end else begin : g_from_unit
        assign across_candidates = candidates[k-1];
        assign across_flags = flags[k-1];
        assign across_decision = decision[k-1];
        assign across_level = level[k-1];
        assign across_coded = coded[k-1];
      end

      if (k < 2) begin : g_no_older
        assign older_across_decision = 1'b0;
      end else begin : g_older
        assign older_across_decision = decision[k-2];
      end

      if (k < S - 1) begin : g_inner
        rc_decision_bdpcm #(.LANE(LANE)) u_unit (
          .clk                   (clk),
          .reset                 (reset),
          .scan_en               (scan_en),
          .hold                  (hold),
          .sample_active         (sample_active[k]),
          .sample_sign           (samples[k].sign),
          .sample_magnitude      (samples[k].mag),
          .sample_dist0          (samples[k].dist0),
          .sample_dist1          (samples[k].dist1),
          .sample_step           (samples[k].step),
          .sample_cols           (samples[k].cols),
          .sample_half           (samples[k].half),
          .significance          (significance),
          .first_growth          (first_growth),
          .parity_growth         (parity_growth),
          .third_growth          (third_growth),
          .bypass_growth         (bypass_growth),
          .across_candidates     (across_candidates),
          .across_flags          (across_flags),
          .across_decision       (across_decision),
          .older_across_decision (older_across_decision),
          .across_level          (across_level),
          .across_coded          (across_coded),
          .candidates            (candidates[k]),
          .flags                 (flags[k]),
          .decision              (decision[k]),
          .level                 (level[k]),
          .coded                 (coded[k]),
          .input_active          (input_active[k]),
          .input_dist0           (input_dist0[k]),
          .post_active           (post_active[k]),
          .distortion_delta      (distortion_delta[k]),
          .decided_coded_flags   (),
          .described_active      (described_active[k]),
          .word_value            (word_value[k]),
          .descriptor            (descriptor[k])
        );
      end else begin : g_last
        rc_decision_bdpcm #(.LANE(LANE)) u_unit (
          .clk                   (clk),
          .reset                 (reset),
          .scan_en               (scan_en),
          .hold                  (hold),
          .sample_active         (sample_active[k]),
          .sample_sign           (samples[k].sign),
          .sample_magnitude      (samples[k].mag),
          .sample_dist0          (samples[k].dist0),
          .sample_dist1          (samples[k].dist1),
          .sample_step           (samples[k].step),
          .sample_cols           (samples[k].cols),
          .sample_half           (samples[k].half),
          .significance          (significance),
          .first_growth          (first_growth),
          .parity_growth         (parity_growth),
          .third_growth          (third_growth),
          .bypass_growth         (bypass_growth),
          .across_candidates     (across_candidates),
          .across_flags          (across_flags),
          .across_decision       (across_decision),
          .older_across_decision (older_across_decision),
          .across_level          (across_level),
          .across_coded          (across_coded),
          .candidates            (),
          .flags                 (),
          .decision              (),
          .level                 (last_level),
          .coded                 (),
          .input_active          (input_active[k]),
          .input_dist0           (input_dist0[k]),
          .post_active           (post_active[k]),
          .distortion_delta      (distortion_delta[k]),
          .decided_coded_flags   (last_flags),
          .described_active      (described_active[k]),
          .word_value            (word_value[k]),
          .descriptor            (descriptor[k])
        );
      end
    end

    // last line of each stripe, for unit 0 of the next
    rc_lane_neighbour_line #(.ENTRY_WIDTH(LEVEL_WIDTH + 2), .CODED_LSB(LEVEL_WIDTH)) u_neighbour_line (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .hold                (hold),
      .read_sample_active  (sample_active[0]),
      .read_sample_step    (samples[0].step),
      .read_sample_line    (samples[0].line),
      .write_sample_active (sample_active[S-1]),
      .write_sample_step   (samples[S-1].step),
      .write_entry         ({last_flags, last_level}),
      .candidate_entry     (line_candidate),
      .flag_entry          (line_flag),
      .level_entry         (line_level),
      .coded_entry         (line_coded)
    );

  end

  // columns aligned, then words
  logic [S-1:0]                       aligned_active;
  logic [S-1:0][DESCRIPTOR_WIDTH-1:0] aligned_descriptor;

  rc_lane_deskew u_deskew (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .hold               (hold),
    .described_active   (described_active),
    .word_value         (word_value),
    .descriptor         (descriptor),
    .column             (column[TAPS-1 -: WORD_DELAY]),
    .column_first       (token_first[TAPS-1]),
    .column_last        (token_last[TAPS-1]),
    .column_lines4      (token_lines4[TAPS-1]),
    .column_odd         (token_odd[TAPS-1]),
    .aligned_active     (aligned_active),
    .aligned_descriptor (aligned_descriptor),
    .word_valid_next    (word_valid_next),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_first         (word_first),
    .word_last          (word_last)
  );

  rc_lane_sums #(.LANE(LANE)) u_sums (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .hold               (hold),
    .tables             (tables),
    .column             (column[SUM_TAPS-1:0]),
    .column_half        (token_half[SUM_TAPS-1]),
    .column_valid       (token_valid[SUM_TAPS]),
    .column_enabled     (token_enabled[SUM_TAPS]),
    .column_first       (token_first[SUM_TAPS]),
    .column_last        (token_last[SUM_TAPS]),
    .input_active       (input_active),
    .input_dist0        (input_dist0),
    .post_active        (post_active),
    .distortion_delta   (distortion_delta),
    .aligned_active     (aligned_active),
    .aligned_descriptor (aligned_descriptor),
    .sum_valid          (sum_valid),
    .dsum               (dsum),
    .rsum               (rsum),
    .jsum               (jsum)
  );

endmodule
