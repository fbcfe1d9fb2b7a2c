// the TS lane's deskew and sums beside the same pair with a renamed deskew, from the same inputs in function
// mode; differ rises in any cycle after the first reset in which a word or sums output of the two differs.
// The column taps and every per-unit input are free, so the pair is checked for any order of its inputs.
module rc_deskew_sums_miter #(
  localparam int S = rc_pkg::SAMPLES_PER_CYCLE,
  localparam int WORD_WIDTH = rc_lane_pkg::LEVEL_WIDTH,
  localparam int DESCRIPTOR_WIDTH = rc_lane_pkg::DESCRIPTOR_WIDTH,
  localparam int PAIR_DELAY = 4,
  localparam int WORD_DELAY = (S == 4) ? PAIR_DELAY : 5,
  localparam int SUM_TAP = S + 6,
  localparam int TAPS = S + 5 + WORD_DELAY
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         hold,
  input  rc_pkg::table_t [1:0]                         tables,
  input  logic                                         column_now,
  input  logic [TAPS-1:0]                              column,
  input  logic [TAPS-1:0]                              column_first,
  input  logic [TAPS-1:0]                              column_last,
  input  logic [WORD_DELAY-1:0]                        column_lines4,
  input  logic                                         column_half,
  input  logic [S-1:0]                                 sample_active,
  input  rc_pkg::sample_t [S-1:0]                      samples,
  input  rc_lane_pkg::delta_t [S-1:0]                  distortion_step,
  input  logic [S-1:0]                                 described_active,
  input  logic [S-1:0][WORD_WIDTH-1:0]                 word_value,
  input  logic [S-1:0][DESCRIPTOR_WIDTH-1:0]           descriptor,
  output logic                                         differ
);

  // every register starts at 0, so the first clock edge resets both copies
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [S-1:0]                       design_active;
  logic [S-1:0]                       mutant_active;
  logic [S-1:0][DESCRIPTOR_WIDTH-1:0] design_descriptor;
  logic [S-1:0][DESCRIPTOR_WIDTH-1:0] mutant_descriptor;
  logic [131:0]                       design_word;
  logic [131:0]                       mutant_word;
  logic [104:0]                       design_sums;
  logic [104:0]                       mutant_sums;

  // design
  rc_lane_deskew #(.WORD_WIDTH(WORD_WIDTH), .WORD_DELAY(WORD_DELAY), .PAIR_DELAY(PAIR_DELAY)) u_design (
    .clk                (clk),
    .reset              (reset | ~started),
    .scan_en            (1'b0),
    .hold               (hold),
    .described_active   (described_active),
    .word_value         (word_value),
    .descriptor         (descriptor),
    .column             (column[TAPS-1 -: WORD_DELAY]),
    .column_first       (column_first[TAPS-1 -: WORD_DELAY]),
    .column_last        (column_last[TAPS-1 -: WORD_DELAY]),
    .column_lines4      (column_lines4),
    .aligned_active     (design_active),
    .aligned_descriptor (design_descriptor),
    .word_valid_next    (design_word[131]),
    .word_valid         (design_word[130]),
    .word_data          (design_word[127:0]),
    .word_first         (design_word[129]),
    .word_last          (design_word[128])
  );

  rc_lane_sums #(.LANE(rc_pkg::LANE_TS)) u_design_sums (
    .clk                (clk),
    .reset              (reset | ~started),
    .scan_en            (1'b0),
    .hold               (hold),
    .tables             (tables),
    .column_now         (column_now),
    .column             (column[SUM_TAP:0]),
    .column_half        (column_half),
    .column_first       (column_first[SUM_TAP]),
    .column_last        (column_last[SUM_TAP]),
    .sample_active      (sample_active),
    .samples            (samples),
    .distortion_step    (distortion_step),
    .aligned_active     (design_active),
    .aligned_descriptor (design_descriptor),
    .sum_valid          (design_sums[104]),
    .dsum               (design_sums[103:72]),
    .rsum               (design_sums[71:40]),
    .jsum               (design_sums[39:0])
  );

  // mutant
  rc_lane_deskew_mutant #(.WORD_WIDTH(WORD_WIDTH), .WORD_DELAY(WORD_DELAY), .PAIR_DELAY(PAIR_DELAY)) u_mutant (
    .clk                (clk),
    .reset              (reset | ~started),
    .scan_en            (1'b0),
    .hold               (hold),
    .described_active   (described_active),
    .word_value         (word_value),
    .descriptor         (descriptor),
    .column             (column[TAPS-1 -: WORD_DELAY]),
    .column_first       (column_first[TAPS-1 -: WORD_DELAY]),
    .column_last        (column_last[TAPS-1 -: WORD_DELAY]),
    .column_lines4      (column_lines4),
    .aligned_active     (mutant_active),
    .aligned_descriptor (mutant_descriptor),
    .word_valid_next    (mutant_word[131]),
    .word_valid         (mutant_word[130]),
    .word_data          (mutant_word[127:0]),
    .word_first         (mutant_word[129]),
    .word_last          (mutant_word[128])
  );

  rc_lane_sums #(.LANE(rc_pkg::LANE_TS)) u_mutant_sums (
    .clk                (clk),
    .reset              (reset | ~started),
    .scan_en            (1'b0),
    .hold               (hold),
    .tables             (tables),
    .column_now         (column_now),
    .column             (column[SUM_TAP:0]),
    .column_half        (column_half),
    .column_first       (column_first[SUM_TAP]),
    .column_last        (column_last[SUM_TAP]),
    .sample_active      (sample_active),
    .samples            (samples),
    .distortion_step    (distortion_step),
    .aligned_active     (mutant_active),
    .aligned_descriptor (mutant_descriptor),
    .sum_valid          (mutant_sums[104]),
    .dsum               (mutant_sums[103:72]),
    .rsum               (mutant_sums[71:40]),
    .jsum               (mutant_sums[39:0])
  );

  assign differ = started & ({design_word, design_sums} != {mutant_word, mutant_sums});

endmodule
