module rc_lane_table #(
  parameter int LANE = 0,
  parameter int FIRST_CONTEXTS = LANE == rc_pkg::LANE_TS ? 3 : 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  load,
  input  rc_pkg::table_t [1:0]  tables,
  output logic signed [1:0][5:0][1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0] significance,
  output logic signed [1:0][FIRST_CONTEXTS-1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0] first_growth,
  output logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           parity_growth,
  output logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           third_growth,
  output logic signed [1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0]           gt3_growth,
  output logic signed [1:0][rc_lane_pkg::BYPASS_STEPS-1:0][rc_lane_pkg::CONSTANT_WIDTH-1:0] bypass_growth
);

  import rc_lane_pkg::*;

  localparam bit TS = LANE == rc_pkg::LANE_TS;
  localparam int SIGN_CTX = TS ? rc_pkg::CTX_SIGN_TS : rc_pkg::CTX_SIGN_BDPCM;

  typedef logic signed [CONSTANT_WIDTH-1:0] cost_t;

  // Two register stages keep each sum to three terms a cycle. The units
  // first read the constants two cycles after the load.
  logic first_clock;
  logic second_clock;
  logic second_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_load <= 1'b0;
    end else if (!hold) begin
      second_load <= load;
    end
  end

  rc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      ((load & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  rc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((second_load & ~hold) | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  for (genvar h = 0; h < 2; h++) begin : g_half

    cost_t scaled [rc_pkg::NUM_CTX][2];
    cost_t bypass [rc_pkg::MAX_BYPASS_BINS+1];

    for (genvar ctx = 0; ctx < rc_pkg::NUM_CTX; ctx++) begin : g_ctx
      assign scaled[ctx][0] = cost_t'({1'b0, tables[h].scaled[ctx][0]});
      assign scaled[ctx][1] = cost_t'({1'b0, tables[h].scaled[ctx][1]});
    end

    for (genvar count = 0; count <= rc_pkg::MAX_BYPASS_BINS; count++) begin : g_count
      assign bypass[count] = cost_t'({1'b0, tables[h].bypass[count]});
    end

    // significance change and greater than 1 at zero, by significant neighbours
    cost_t significance_part [3];

    for (genvar n = 0; n < 3; n++) begin : g_significance_part
      localparam int GT1_CTX = TS ? rc_pkg::CTX_GT1 + n : rc_pkg::CTX_GT1_BDPCM;
      cost_t value;
      assign value = scaled[n][1] - scaled[n][0] + scaled[GT1_CTX][0];
      always_ff @(posedge first_clock) begin
        if (reset) begin
          significance_part[n] <= '0;
        end else begin
          significance_part[n] <= value;
        end
      end
    end

    // cost of a first step away from zero, by context pair and sign
    for (genvar pair = 0; pair < 6; pair++) begin : g_pair
      localparam int NSIG = pair == 0 ? 0 : (pair < 3 ? 1 : 2);
      localparam int S = (pair == 1 || pair == 4) ? 1 : ((pair == 2 || pair == 5) ? 2 : 0);
      for (genvar b = 0; b < 2; b++) begin : g_sign
        always_ff @(posedge second_clock) begin
          if (reset) begin
            significance[h][pair][b] <= '0;
          end else begin
            significance[h][pair][b] <= significance_part[NSIG] + scaled[SIGN_CTX + S][b];
          end
        end
      end
    end

    // parity flip, and magnitude 3 to 4 before the parity term
    cost_t parity_value;
    cost_t third_part;

    always_ff @(posedge first_clock) begin
      if (reset) begin
        parity_value <= '0;
        third_part <= '0;
      end else begin
        parity_value <= scaled[rc_pkg::CTX_PAR][1] - scaled[rc_pkg::CTX_PAR][0];
        third_part <= scaled[rc_pkg::CTX_GT3][1] - scaled[rc_pkg::CTX_GT3][0] + bypass[2];
      end
    end

    always_ff @(posedge second_clock) begin
      if (reset) begin
        parity_growth[h] <= '0;
        third_growth[h] <= '0;
      end else begin
        parity_growth[h] <= parity_value;
        third_growth[h] <= third_part - parity_value;
      end
    end

    // magnitude 1 to 2, by significant neighbours in TS
    for (genvar n = 0; n < FIRST_CONTEXTS; n++) begin : g_first
      localparam int GT1_CTX = TS ? rc_pkg::CTX_GT1 + n : rc_pkg::CTX_GT1_BDPCM;
      cost_t part;
      always_ff @(posedge first_clock) begin
        if (reset) begin
          part <= '0;
        end else begin
          part <= scaled[GT1_CTX][1] - scaled[GT1_CTX][0] + scaled[rc_pkg::CTX_PAR][0];
        end
      end
      always_ff @(posedge second_clock) begin
        if (reset) begin
          first_growth[h][n] <= '0;
        end else begin
          first_growth[h][n] <= part + scaled[rc_pkg::CTX_GT3][0];
        end
      end
    end

    if (TS) begin : g_gt3
      always_ff @(posedge second_clock) begin
        if (reset) begin
          gt3_growth[h] <= '0;
        end else begin
          gt3_growth[h] <= scaled[rc_pkg::CTX_GT3][1] - scaled[rc_pkg::CTX_GT3][0];
        end
      end
    end else begin : g_no_gt3
      assign gt3_growth[h] = '0;
    end

    for (genvar k = 0; k < BYPASS_STEPS; k++) begin : g_bypass
      always_ff @(posedge second_clock) begin
        if (reset) begin
          bypass_growth[h][k] <= '0;
        end else begin
          bypass_growth[h][k] <= bypass[bypass_count(k + 1)] - bypass[bypass_count(k)];
        end
      end
    end

  end

endmodule
