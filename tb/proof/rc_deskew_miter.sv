// the design's deskew beside a renamed copy, with the TS lane's word width, from the same inputs in function
// mode; differ rises in any cycle after the first reset in which an output of the two differs
module rc_deskew_miter #(
  localparam int S = rc_pkg::SAMPLES_PER_CYCLE,
  localparam int WORD_WIDTH = rc_lane_pkg::LEVEL_WIDTH,
  localparam int DESCRIPTOR_WIDTH = rc_lane_pkg::DESCRIPTOR_WIDTH,
  localparam int PAIR_DELAY = 4,
  localparam int WORD_DELAY = (S == 4) ? PAIR_DELAY : 5
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         hold,
  input  logic [S-1:0]                                 described_active,
  input  logic [S-1:0][WORD_WIDTH-1:0]                 word_value,
  input  logic [S-1:0][DESCRIPTOR_WIDTH-1:0]           descriptor,
  input  logic [WORD_DELAY-1:0]                        column,
  input  logic [WORD_DELAY-1:0]                        column_first,
  input  logic [WORD_DELAY-1:0]                        column_last,
  input  logic [WORD_DELAY-1:0]                        column_lines4,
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

  rc_lane_deskew #(.WORD_WIDTH(WORD_WIDTH), .WORD_DELAY(WORD_DELAY), .PAIR_DELAY(PAIR_DELAY)) u_design (
    .clk                (clk),
    .reset              (reset | ~started),
    .scan_en            (1'b0),
    .hold               (hold),
    .described_active   (described_active),
    .word_value         (word_value),
    .descriptor         (descriptor),
    .column             (column),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_lines4      (column_lines4),
    .aligned_active     (design_active),
    .aligned_descriptor (design_descriptor),
    .word_valid_next    (design_word[131]),
    .word_valid         (design_word[130]),
    .word_data          (design_word[127:0]),
    .word_first         (design_word[129]),
    .word_last          (design_word[128])
  );

  rc_lane_deskew_mutant #(.WORD_WIDTH(WORD_WIDTH), .WORD_DELAY(WORD_DELAY), .PAIR_DELAY(PAIR_DELAY)) u_mutant (
    .clk                (clk),
    .reset              (reset | ~started),
    .scan_en            (1'b0),
    .hold               (hold),
    .described_active   (described_active),
    .word_value         (word_value),
    .descriptor         (descriptor),
    .column             (column),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_lines4      (column_lines4),
    .aligned_active     (mutant_active),
    .aligned_descriptor (mutant_descriptor),
    .word_valid_next    (mutant_word[131]),
    .word_valid         (mutant_word[130]),
    .word_data          (mutant_word[127:0]),
    .word_first         (mutant_word[129]),
    .word_last          (mutant_word[128])
  );

  assign differ = started & ({design_active, design_descriptor, design_word}
                             != {mutant_active, mutant_descriptor, mutant_word});

endmodule
