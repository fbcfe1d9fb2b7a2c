module rc_lane_table #(
  parameter int LANE = 0,
  parameter int FIRST_CONTEXTS = LANE == rc_pkg::LANE_TS ? 3 : 1
) (
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  logic                                                  scan_en,
  input  logic                                                  hold,
  input  logic                                                  load,
  input  rc_pkg::table_t [1:0]                                  tables,
  output rc_lane_pkg::part_t   [1:0][2:0]                       part,
  output rc_lane_pkg::first_t  [1:0][FIRST_CONTEXTS-1:0]        first,
  output rc_lane_pkg::parity_t [1:0]                            parity,
  output rc_lane_pkg::third_t  [1:0]                            third,
  output rc_lane_pkg::gt3_t    [1:0]                            gt3,
  output rc_lane_pkg::step_t   [1:0][rc_lane_pkg::BYPASS_STEPS-1:0] bypass
);

  import rc_lane_pkg::*;

  localparam bit TS = LANE == rc_pkg::LANE_TS;

  typedef logic signed [FIRST_WIDTH:0] sum_t;

  // The halves take turns on one set of adders. Only an idle half is ever
  // rewritten, and a block keeps the lane loading for at least two cycles
  // before its units first read the constants.
  logic turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (load && !hold) begin
      turn <= ~turn;
    end
  end

  sum_t scaled [rc_pkg::NUM_CTX][2];
  sum_t bypass_two;

  for (genvar ctx = 0; ctx < rc_pkg::NUM_CTX; ctx++) begin : g_ctx
    assign scaled[ctx][0] = sum_t'({1'b0, tables[turn].scaled[ctx][0]});
    assign scaled[ctx][1] = sum_t'({1'b0, tables[turn].scaled[ctx][1]});
  end

  assign bypass_two = sum_t'({1'b0, tables[turn].bypass[2]});

  part_t [2:0]                part_next;
  first_t [FIRST_CONTEXTS-1:0] first_next;
  parity_t                    parity_next;
  third_t                     third_next;
  step_t [BYPASS_STEPS-1:0]   bypass_next;

  // significance change with greater than 1 at zero, by significant neighbours
  for (genvar n = 0; n < 3; n++) begin : g_part
    localparam int GT1_CTX = TS ? rc_pkg::CTX_GT1 + n : rc_pkg::CTX_GT1_BDPCM;
    assign part_next[n] = part_t'(scaled[rc_pkg::CTX_SIG + n][1] - scaled[rc_pkg::CTX_SIG + n][0] + scaled[GT1_CTX][0]);
  end

  // magnitude 1 to 2, by significant neighbours in TS
  for (genvar n = 0; n < FIRST_CONTEXTS; n++) begin : g_first
    localparam int GT1_CTX = TS ? rc_pkg::CTX_GT1 + n : rc_pkg::CTX_GT1_BDPCM;
    assign first_next[n] = first_t'(scaled[GT1_CTX][1] - scaled[GT1_CTX][0]
                                    + scaled[rc_pkg::CTX_PAR][0] + scaled[rc_pkg::CTX_GT3][0]);
  end

  // parity flip, and magnitude 3 to 4
  assign parity_next = parity_t'(scaled[rc_pkg::CTX_PAR][1] - scaled[rc_pkg::CTX_PAR][0]);
  assign third_next = third_t'(scaled[rc_pkg::CTX_GT3][1] - scaled[rc_pkg::CTX_GT3][0] + bypass_two
                               - scaled[rc_pkg::CTX_PAR][1] + scaled[rc_pkg::CTX_PAR][0]);

  // bypass cost step into each class above the first
  for (genvar k = 0; k < BYPASS_STEPS; k++) begin : g_bypass
    assign bypass_next[k] = step_t'(tables[turn].bypass[bypass_count(k + 1)] - tables[turn].bypass[bypass_count(k)]);
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic                        half_clock;
    part_t [2:0]                 part_value;
    first_t [FIRST_CONTEXTS-1:0] first_value;
    parity_t                     parity_value;
    third_t                      third_value;
    step_t [BYPASS_STEPS-1:0]    bypass_value;

    rc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load & (turn == 1'(h)) & ~hold) | reset),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock) begin
      if (reset) begin
        part_value <= '0;
        first_value <= '0;
        parity_value <= '0;
        third_value <= '0;
        bypass_value <= '0;
      end else begin
        part_value <= part_next;
        first_value <= first_next;
        parity_value <= parity_next;
        third_value <= third_next;
        bypass_value <= bypass_next;
      end
    end

    assign part[h] = part_value;
    assign first[h] = first_value;
    assign parity[h] = parity_value;
    assign third[h] = third_value;
    assign bypass[h] = bypass_value;

    if (TS) begin : g_gt3
      gt3_t gt3_value;
      always_ff @(posedge half_clock) begin
        if (reset) begin
          gt3_value <= '0;
        end else begin
          gt3_value <= gt3_t'(scaled[rc_pkg::CTX_GT3][1] - scaled[rc_pkg::CTX_GT3][0]);
        end
      end
      assign gt3[h] = gt3_value;
    end else begin : g_no_gt3
      assign gt3[h] = '0;
    end
  end

endmodule
