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
  localparam bit TS = LANE == rc_pkg::LANE_TS;

  // Unit 0's column is aligned with the last unit at tap S + 5 and its sums
  // load at tap S + 6. A word of eight lines leaves five cycles after the
  // aligned stage and a word of two steps of four lines four, so that the
  // sums of a block lead the next block's first word by at least four cycles
  // and never come ahead of the block's own first word.
  localparam int ALIGNED_TAP = S + 5;
  localparam int SUM_TAP = S + 6;
  localparam int PAIR_DELAY = 4;
  localparam int WORD_DELAY = (S == 4) ? PAIR_DELAY : 5;
  localparam int TAPS = ALIGNED_TAP + WORD_DELAY;
  localparam int WORD_WIDTH = TS ? LEVEL_WIDTH : CODED_WIDTH;

  // column token of unit 0, from its input stage to the word register
  logic                 column_now;
  logic [TAPS-1:0]      column;
  logic [TAPS-1:0]      token_last;
  logic [TAPS-1:0]      token_first;
  logic [ALIGNED_TAP:0] token_half;
  logic                 token_clock;

  assign column_now = samples[0].valid & samples[0].lane_en[LANE];

  always_ff @(posedge clk) begin
    if (reset) begin
      column <= '0;
      token_last <= '0;
    end else if (!hold) begin
      column <= {column[TAPS-2:0], column_now};
      token_last <= {token_last[TAPS-2:0], samples[0].valid & samples[0].block_end};
    end
  end

  rc_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (((column_now | (|column[TAPS-2:0])) & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (token_clock)
  );

  always_ff @(posedge token_clock) begin
    if (reset) begin
      token_first <= '0;
      token_half <= '0;
    end else begin
      token_first <= {token_first[TAPS-2:0], samples[0].block_start};
      token_half <= {token_half[ALIGNED_TAP-1:0], samples[0].half};
    end
  end

  // steps paired in blocks of four lines, which at S = 4 is every block
  logic [WORD_DELAY-1:0] column_lines4;

  if (S == 4) begin : g_lines4_all
    assign column_lines4 = '1;
  end else begin : g_lines4_token
    logic [TAPS-1:0] token_lines4;
    always_ff @(posedge token_clock) begin
      if (reset) begin
        token_lines4 <= '0;
      end else begin
        token_lines4 <= {token_lines4[TAPS-2:0], samples[0].lines4};
      end
    end
    assign column_lines4 = token_lines4[TAPS-1 -: WORD_DELAY];
  end

  // per-unit results used by the deskew and the sums
  logic [S-1:0]                       sample_active;
  delta_t [S-1:0]                     distortion_step;
  logic [S-1:0]                       described_active;
  logic [S-1:0][WORD_WIDTH-1:0]       word_value;
  logic [S-1:0][DESCRIPTOR_WIDTH-1:0] descriptor;

  for (genvar k = 0; k < S; k++) begin : g_active
    assign sample_active[k] = samples[k].valid & samples[k].lane_en[LANE];
  end

  if (TS) begin : g_ts

    part_t   [1:0][2:0]              part;
    first_t  [1:0][2:0]              first;
    parity_t [1:0]                   parity;
    third_t  [1:0]                   third;
    gt3_t    [1:0]                   gt3;
    step_t   [1:0][BYPASS_STEPS-1:0] bypass;

    rc_lane_table #(.LANE(LANE)) u_table (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .hold    (hold),
      .load    (|sample_active),
      .tables  (tables),
      .part    (part),
      .first   (first),
      .parity  (parity),
      .third   (third),
      .gt3     (gt3),
      .bypass  (bypass)
    );

    // views of each unit for unit k + 1
    logic [S-1:0][VIEW_WIDTH-1:0] candidates;
    logic [S-1:0]                 decision;
    logic [S-1:0]                 post_active;
    logic [S-1:0]                 post_step0;
    logic [S-1:0][LEVEL_WIDTH-1:0] next_level;
    logic [LEVEL_WIDTH-1:0]       line_entry;

    for (genvar k = 0; k < S; k++) begin : g_unit
      logic [VIEW_WIDTH-1:0] across_candidates;
      logic                  across_decision;

      // Unit 0 takes its across neighbour from the neighbour line. That level
      // is decided, so both of its choices are the same.
      if (k == 0) begin : g_from_line
        assign across_candidates = {line_entry[LEVEL_WIDTH-1], 1'b0, line_entry[MAG_WIDTH-1:0]};
        assign across_decision = 1'b0;
      end else begin : g_from_unit
        assign across_candidates = candidates[k-1];
        assign across_decision = decision[k-1];
      end

      rc_decision_ts #(.LAST(k == S - 1)) u_unit (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .hold              (hold),
        .sample_active     (sample_active[k]),
        .sample            (samples[k]),
        .tables            (tables),
        .part              (part),
        .first             (first),
        .parity            (parity),
        .third             (third),
        .gt3               (gt3),
        .bypass            (bypass),
        .across_candidates (across_candidates),
        .across_decision   (across_decision),
        .candidates        (candidates[k]),
        .decision          (decision[k]),
        .post_active       (post_active[k]),
        .post_step0        (post_step0[k]),
        .next_level        (next_level[k]),
        .distortion_step   (distortion_step[k]),
        .described_active  (described_active[k]),
        .word_value        (word_value[k]),
        .descriptor        (descriptor[k])
      );
    end

    // last line of each stripe, for unit 0 of the next
    rc_lane_neighbour_line #(.ENTRY_WIDTH(LEVEL_WIDTH), .FOLLOW(1'b0)) u_neighbour_line (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .hold               (hold),
      .read_sample_active (sample_active[0]),
      .read_sample_step   (samples[0].step),
      .read_sample_start  (samples[0].block_start),
      .write_active       (post_active[S-1]),
      .write_step0        (post_step0[S-1]),
      .write_entry        (next_level[S-1]),
      .read_entry         (line_entry),
      .stage2_entry       (),
      .decided_level      (),
      .described_flags    ()
    );

  end else begin : g_bdpcm

    part_t   [1:0][2:0]              part;
    first_t  [1:0][0:0]              first;
    parity_t [1:0]                   parity;
    third_t  [1:0]                   third;
    step_t   [1:0][BYPASS_STEPS-1:0] bypass;

    rc_lane_table #(.LANE(LANE)) u_table (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .hold    (hold),
      .load    (|sample_active),
      .tables  (tables),
      .part    (part),
      .first   (first),
      .parity  (parity),
      .third   (third),
      .gt3     (),
      .bypass  (bypass)
    );

    // views of each unit for units k + 1 and k + 2
    logic [S-1:0][CANDIDATE_WIDTH-1:0] candidates;
    logic [S-1:0][7:0]       flags;
    logic [S-1:0]            decision;
    level_t [S-1:0]          level;
    logic [S-1:0][1:0]       coded;
    logic [S-1:0]            post_active;
    logic [S-1:0]            post_step0;
    level_t [S-1:0]          next_level;
    logic [S-1:0][1:0]       next_flags;
    logic [LEVEL_WIDTH+1:0]  line_entry;
    logic [LEVEL_WIDTH+1:0]  line_stage2;
    level_t                  line_level;
    logic [1:0]              line_coded;

    for (genvar k = 0; k < S; k++) begin : g_unit
      logic [CANDIDATE_WIDTH-1:0] across_candidates;
      logic [7:0]                 across_flags;
      logic                       across_decision;
      logic                       older_across_decision;
      level_t                     across_level;
      logic [1:0]                 across_coded;

      // Unit 0 takes its across neighbour from the neighbour line. That level
      // is decided, so both of its choices are the same.
      if (k == 0) begin : g_from_line
        assign across_candidates = {2'b00, line_entry[LEVEL_WIDTH-1:0]};
        assign across_flags = {4{line_stage2[LEVEL_WIDTH +: 2]}};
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

      rc_decision_bdpcm #(.LANE(LANE)) u_unit (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .hold                  (hold),
        .sample_active         (sample_active[k]),
        .sample                (samples[k]),
        .tables                (tables),
        .part                  (part),
        .first                 (first),
        .parity                (parity),
        .third                 (third),
        .bypass                (bypass),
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
        .post_active           (post_active[k]),
        .post_step0            (post_step0[k]),
        .next_level            (next_level[k]),
        .next_flags            (next_flags[k]),
        .distortion_step       (distortion_step[k]),
        .described_active      (described_active[k]),
        .word_value            (word_value[k]),
        .descriptor            (descriptor[k])
      );
    end

    // last line of each stripe, for unit 0 of the next
    rc_lane_neighbour_line #(.ENTRY_WIDTH(LEVEL_WIDTH + 2), .FOLLOW(1'b1)) u_neighbour_line (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .hold               (hold),
      .read_sample_active (sample_active[0]),
      .read_sample_step   (samples[0].step),
      .read_sample_start  (samples[0].block_start),
      .write_active       (post_active[S-1]),
      .write_step0        (post_step0[S-1]),
      .write_entry        ({next_flags[S-1], next_level[S-1]}),
      .read_entry         (line_entry),
      .stage2_entry       (line_stage2),
      .decided_level      (line_level),
      .described_flags    (line_coded)
    );

  end

  // columns aligned, then words
  logic [S-1:0]                       aligned_active;
  logic [S-1:0][DESCRIPTOR_WIDTH-1:0] aligned_descriptor;

  rc_lane_deskew #(.WORD_WIDTH(WORD_WIDTH), .WORD_DELAY(WORD_DELAY), .PAIR_DELAY(PAIR_DELAY)) u_deskew (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .hold               (hold),
    .described_active   (described_active),
    .word_value         (word_value),
    .descriptor         (descriptor),
    .column             (column[TAPS-1 -: WORD_DELAY]),
    .column_first       (token_first[TAPS-1 -: WORD_DELAY]),
    .column_last        (token_last[TAPS-1 -: WORD_DELAY]),
    .column_lines4      (column_lines4),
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
    .column_now         (column_now),
    .column             (column[SUM_TAP:0]),
    .column_half        (token_half[ALIGNED_TAP]),
    .column_first       (token_first[SUM_TAP]),
    .column_last        (token_last[SUM_TAP]),
    .sample_active      (sample_active),
    .samples            (samples),
    .distortion_step    (distortion_step),
    .aligned_active     (aligned_active),
    .aligned_descriptor (aligned_descriptor),
    .sum_valid          (sum_valid),
    .dsum               (dsum),
    .rsum               (rsum),
    .jsum               (jsum)
  );

endmodule
