module rc_lane_deskew #(
  parameter int WORD_WIDTH = rc_lane_pkg::CODED_WIDTH,
  // cycles from the aligned stage to the word register, for a word of one
  // step and for a word of two steps
  parameter int WORD_DELAY = 5,
  parameter int PAIR_DELAY = 4
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      hold,

  input  logic [rc_pkg::SAMPLES_PER_CYCLE-1:0]      described_active,
  input  logic [rc_pkg::SAMPLES_PER_CYCLE-1:0][WORD_WIDTH-1:0] word_value,
  input  logic [rc_pkg::SAMPLES_PER_CYCLE-1:0][rc_lane_pkg::DESCRIPTOR_WIDTH-1:0] descriptor,

  // column of unit 0 from the aligned stage to the word register, lane enabled
  input  logic [WORD_DELAY-1:0]                     column,
  input  logic [WORD_DELAY-1:0]                     column_first,
  input  logic [WORD_DELAY-1:0]                     column_last,
  input  logic [WORD_DELAY-1:0]                     column_lines4,

  output logic [rc_pkg::SAMPLES_PER_CYCLE-1:0]      aligned_active,
  output logic [rc_pkg::SAMPLES_PER_CYCLE-1:0][rc_lane_pkg::DESCRIPTOR_WIDTH-1:0] aligned_descriptor,

  output logic                                      word_valid_next,
  output logic                                      word_valid,
  output logic [127:0]                              word_data,
  output logic                                      word_first,
  output logic                                      word_last
);

  import rc_lane_pkg::*;

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;
  localparam int ENTRY_WIDTH = WORD_WIDTH + DESCRIPTOR_WIDTH;

  typedef logic signed [WORD_WIDTH-1:0] value_t;

  value_t aligned_value [S];

  // unit k waits S - 1 - k cycles for the last unit
  for (genvar k = 0; k < S; k++) begin : g_line
    localparam int LENGTH = S - 1 - k;
    if (LENGTH == 0) begin : g_direct
      assign aligned_active[k] = described_active[k];
      assign aligned_value[k] = word_value[k];
      assign aligned_descriptor[k] = descriptor[k];
    end else begin : g_delay
      logic [LENGTH-1:0]      active;
      logic [ENTRY_WIDTH-1:0] entry [LENGTH];
      logic                   line_clock;

      always_ff @(posedge clk) begin
        if (reset) begin
          active <= '0;
        end else if (!hold) begin
          active <= LENGTH'({active, described_active[k]});
        end
      end

      rc_clock_gate u_gate (
        .clk         (clk),
        .enable      (((described_active[k] | (|active[LENGTH-1:0])) & ~hold) | reset),
        .test_enable (scan_en),
        .gated_clk   (line_clock)
      );

      always_ff @(posedge line_clock) begin
        if (reset) begin
          for (int i = 0; i < LENGTH; i++) begin
            entry[i] <= '0;
          end
        end else begin
          entry[0] <= {word_value[k], descriptor[k]};
          for (int i = 1; i < LENGTH; i++) begin
            entry[i] <= entry[i-1];
          end
        end
      end

      assign aligned_active[k] = active[LENGTH-1];
      assign aligned_value[k] = entry[LENGTH-1][ENTRY_WIDTH-1 -: WORD_WIDTH];
      assign aligned_descriptor[k] = entry[LENGTH-1][DESCRIPTOR_WIDTH-1:0];
    end
  end

  // words wait for the block sums
  value_t delayed [WORD_DELAY-1][S];
  logic   delay_clock;

  rc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (((|column[WORD_DELAY-2:0]) & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (reset) begin
      for (int i = 0; i < WORD_DELAY - 1; i++) begin
        for (int k = 0; k < S; k++) begin
          delayed[i][k] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < S; k++) begin
        delayed[0][k] <= aligned_value[k];
      end
      for (int i = 1; i < WORD_DELAY - 1; i++) begin
        for (int k = 0; k < S; k++) begin
          delayed[i][k] <= delayed[i-1][k];
        end
      end
    end
  end

  // A word is one step of eight lines or two steps of four. A word of two
  // steps leaves a cycle earlier, so that a block of four steps never sends
  // its sums ahead of its first word. Stripes of four lines have an even
  // number of steps, so a flag finds the second step.
  localparam int HALF = 4;
  localparam int PAIR_TAP = PAIR_DELAY - 1;
  localparam int WORD_TAP = WORD_DELAY - 1;

  logic   pair_column;
  logic   single_column;
  logic   pending;
  logic   pair_load;
  logic   fire;
  value_t pair_value [HALF];
  logic   pair_first;
  logic   pair_clock;
  logic   word_clock;

  assign pair_column = column[PAIR_TAP] & ((S == HALF) | column_lines4[PAIR_TAP]);
  assign single_column = (S != HALF) & column[WORD_TAP] & ~column_lines4[WORD_TAP];
  assign pair_load = pair_column & ~pending;
  assign fire = (pair_column & pending) | single_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (pair_column && !hold) begin
      pending <= ~pending;
    end
  end

  rc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((pair_load & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    if (reset) begin
      for (int k = 0; k < HALF; k++) begin
        pair_value[k] <= '0;
      end
      pair_first <= 1'b0;
    end else begin
      for (int k = 0; k < HALF; k++) begin
        pair_value[k] <= delayed[PAIR_DELAY-2][k];
      end
      pair_first <= column_first[PAIR_TAP];
    end
  end

  rc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((fire & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  value_t word [8];

  always_ff @(posedge word_clock) begin
    if (reset) begin
      for (int k = 0; k < 8; k++) begin
        word[k] <= '0;
      end
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (single_column) begin
          word[k] <= delayed[WORD_DELAY-2][k % S];
        end else if (k < HALF) begin
          word[k] <= pair_value[k];
        end else begin
          word[k] <= delayed[PAIR_DELAY-2][k - HALF];
        end
      end
      word_first <= single_column ? column_first[WORD_TAP] : pair_first;
      word_last <= single_column ? column_last[WORD_TAP] : column_last[PAIR_TAP];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign word_data[16 * k +: 16] = 16'($signed(word[k]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (!hold) begin
      word_valid <= fire;
    end
  end

  assign word_valid_next = fire;

endmodule
