module rc_lane_sums #(
  parameter int LANE = 0
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      hold,
  input  rc_pkg::table_t [1:0]                      tables,

  // column of unit 0 now and at taps 0 to S + 6, lane enabled
  input  logic                                      column_now,
  input  logic [rc_pkg::SAMPLES_PER_CYCLE+6:0]      column,
  input  logic                                      column_half,
  input  logic                                      column_first,
  input  logic                                      column_last,

  input  logic [rc_pkg::SAMPLES_PER_CYCLE-1:0]      sample_active,
  input  rc_pkg::sample_t [rc_pkg::SAMPLES_PER_CYCLE-1:0] samples,
  input  rc_lane_pkg::delta_t [rc_pkg::SAMPLES_PER_CYCLE-1:0] distortion_step,
  input  logic [rc_pkg::SAMPLES_PER_CYCLE-1:0]      aligned_active,
  input  logic [rc_pkg::SAMPLES_PER_CYCLE-1:0][rc_lane_pkg::DESCRIPTOR_WIDTH-1:0] aligned_descriptor,

  output logic                                      sum_valid,
  output logic [31:0]                               dsum,
  output logic [31:0]                               rsum,
  output logic [39:0]                               jsum
);

  import rc_lane_pkg::*;

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;
  localparam bit TS = LANE == rc_pkg::LANE_TS;
  localparam int SIGN_CTX = TS ? rc_pkg::CTX_SIGN_TS : rc_pkg::CTX_SIGN_BDPCM;
  localparam int GT1_CTX_BASE = TS ? rc_pkg::CTX_GT1 : rc_pkg::CTX_GT1_BDPCM;
  localparam int COLUMN_WIDTH = rc_pkg::DIST_WIDTH + $clog2(S);
  // The floor distortions join the chain at the unit that decides just as
  // the last of them arrives.
  localparam int JOIN_UNIT = S - 4;
  localparam int ALIGNED_TAP = S + 5;
  localparam int SAMPLE_SCALED_WIDTH = 23;
  localparam int SAMPLE_BITS_WIDTH = 12;
  localparam int COLUMN_SCALED_WIDTH = SAMPLE_SCALED_WIDTH + $clog2(S);
  localparam int COLUMN_BITS_WIDTH = SAMPLE_BITS_WIDTH + $clog2(S);

  typedef logic signed [COLUMN_WIDTH:0] chain_t;
  typedef logic [COLUMN_WIDTH-1:0]      column_t;

  function automatic logic gate_enable(input logic enable, input logic hold_now, input logic reset_now);
    return (enable & ~hold_now) | reset_now;
  endfunction

  // floor distortion of every unit, along the column at the input stage
  column_t floor_sum [S];

  for (genvar k = 0; k < S; k++) begin : g_floor
    logic    floor_clock;
    logic    enable;
    column_t previous;
    column_t value;

    if (k == 0) begin : g_start
      assign enable = column_now;
      assign previous = '0;
    end else begin : g_chain
      assign enable = column[k-1];
      assign previous = floor_sum[k-1];
    end

    rc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable(enable, hold, reset)),
      .test_enable (scan_en),
      .gated_clk   (floor_clock)
    );

    always_ff @(posedge floor_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= previous + (sample_active[k] ? column_t'(samples[k].dist0) : '0);
      end
    end

    assign floor_sum[k] = value;
  end

  // distortion step of every chosen level, along the column at the decision
  chain_t decided_sum [S];

  for (genvar k = 0; k < S; k++) begin : g_decided
    logic   decided_clock;
    chain_t previous;
    chain_t joined;
    chain_t value;

    if (k == 0) begin : g_start
      assign previous = '0;
    end else begin : g_chain
      assign previous = decided_sum[k-1];
    end

    if (k == JOIN_UNIT) begin : g_join
      assign joined = chain_t'({1'b0, floor_sum[S-1]});
    end else begin : g_no_join
      assign joined = '0;
    end

    rc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable(column[k + 3], hold, reset)),
      .test_enable (scan_en),
      .gated_clk   (decided_clock)
    );

    always_ff @(posedge decided_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= previous + joined + chain_t'(distortion_step[k]);
      end
    end

    assign decided_sum[k] = value;
  end

  // column distortion, held until the rates of the same column are known
  column_t distortion_delay [3];
  logic    distortion_clock;

  rc_clock_gate u_distortion_gate (
    .clk         (clk),
    .enable      (gate_enable(|column[S + 5 : S + 3], hold, reset)),
    .test_enable (scan_en),
    .gated_clk   (distortion_clock)
  );

  always_ff @(posedge distortion_clock) begin
    if (reset) begin
      for (int i = 0; i < 3; i++) begin
        distortion_delay[i] <= '0;
      end
    end else begin
      distortion_delay[0] <= column_t'(decided_sum[S-1]);
      for (int i = 1; i < 3; i++) begin
        distortion_delay[i] <= distortion_delay[i-1];
      end
    end
  end

  // rates of the aligned column, from its half of the table
  rc_pkg::table_t table_half;

  assign table_half = tables[column_half];

  logic [S-1:0][SAMPLE_SCALED_WIDTH-1:0] scaled_rate;
  logic [S-1:0][SAMPLE_BITS_WIDTH-1:0]   bits_rate;

  for (genvar k = 0; k < S; k++) begin : g_rate
    logic [2:0]  pair;
    logic [1:0]  nsig;
    logic [1:0]  sign_context;
    logic [1:0]  gt1_context;
    logic        nonzero;
    logic        negative;
    logic        gt1;
    logic        parity;
    logic        gt3;
    logic [3:0]  class_index;
    logic [19:0] significance_scaled;
    logic [19:0] sign_scaled;
    logic [19:0] gt1_scaled;
    logic [19:0] parity_scaled;
    logic [19:0] gt3_scaled;
    logic [20:0] bypass_scaled;
    logic [8:0]  significance_bits;
    logic [8:0]  sign_bits;
    logic [8:0]  gt1_bits;
    logic [8:0]  parity_bits;
    logic [8:0]  gt3_bits;
    logic [4:0]  bypass_bins;

    assign {pair, nonzero, negative, gt1, parity, gt3, class_index} = aligned_descriptor[k];
    assign nsig = pair_nsig(pair);
    assign sign_context = pair_sign(pair);
    assign gt1_context = TS ? nsig : 2'd0;

    // lookups, each term zero where its bin is absent
    always_comb begin
      significance_scaled = '0;
      significance_bits = '0;
      sign_scaled = '0;
      sign_bits = '0;
      gt1_scaled = '0;
      gt1_bits = '0;
      for (int n = 0; n < 3; n++) begin
        if (nsig == 2'(n)) begin
          significance_scaled = table_half.scaled[rc_pkg::CTX_SIG + n][nonzero];
          significance_bits = table_half.bits[rc_pkg::CTX_SIG + n][nonzero];
        end
        if (nonzero && sign_context == 2'(n)) begin
          sign_scaled = table_half.scaled[SIGN_CTX + n][negative];
          sign_bits = table_half.bits[SIGN_CTX + n][negative];
        end
        if (nonzero && gt1_context == 2'(n)) begin
          gt1_scaled = table_half.scaled[GT1_CTX_BASE + n][gt1];
          gt1_bits = table_half.bits[GT1_CTX_BASE + n][gt1];
        end
      end
      parity_scaled = gt1 ? table_half.scaled[rc_pkg::CTX_PAR][parity] : '0;
      parity_bits = gt1 ? table_half.bits[rc_pkg::CTX_PAR][parity] : '0;
      gt3_scaled = gt1 ? table_half.scaled[rc_pkg::CTX_GT3][gt3] : '0;
      gt3_bits = gt1 ? table_half.bits[rc_pkg::CTX_GT3][gt3] : '0;
      bypass_scaled = '0;
      bypass_bins = '0;
      for (int i = 0; i < BYPASS_CLASSES; i++) begin
        if (gt3 && class_index == 4'(i)) begin
          bypass_scaled = table_half.bypass[bypass_count(i)];
          bypass_bins = bypass_count(i);
        end
      end
    end

    assign scaled_rate[k] = SAMPLE_SCALED_WIDTH'(significance_scaled) + SAMPLE_SCALED_WIDTH'(sign_scaled)
                          + SAMPLE_SCALED_WIDTH'(gt1_scaled) + SAMPLE_SCALED_WIDTH'(parity_scaled)
                          + SAMPLE_SCALED_WIDTH'(gt3_scaled) + SAMPLE_SCALED_WIDTH'(bypass_scaled);
    assign bits_rate[k] = SAMPLE_BITS_WIDTH'(significance_bits) + SAMPLE_BITS_WIDTH'(sign_bits)
                        + SAMPLE_BITS_WIDTH'(gt1_bits) + SAMPLE_BITS_WIDTH'(parity_bits)
                        + SAMPLE_BITS_WIDTH'(gt3_bits) + SAMPLE_BITS_WIDTH'({bypass_bins, 5'b00000});
  end

  logic [S-1:0][SAMPLE_SCALED_WIDTH-1:0] sample_scaled;
  logic [S-1:0][SAMPLE_BITS_WIDTH-1:0]   sample_bits;
  logic                                  rate_clock;

  rc_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (gate_enable(column[ALIGNED_TAP], hold, reset)),
    .test_enable (scan_en),
    .gated_clk   (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    if (reset) begin
      sample_scaled <= '0;
      sample_bits <= '0;
    end else begin
      for (int k = 0; k < S; k++) begin
        sample_scaled[k] <= aligned_active[k] ? scaled_rate[k] : '0;
        sample_bits[k] <= aligned_active[k] ? bits_rate[k] : '0;
      end
    end
  end

  logic [COLUMN_SCALED_WIDTH-1:0] column_scaled;
  logic [COLUMN_BITS_WIDTH-1:0]   column_bits;

  always_comb begin
    column_scaled = '0;
    column_bits = '0;
    for (int k = 0; k < S; k++) begin
      column_scaled += COLUMN_SCALED_WIDTH'(sample_scaled[k]);
      column_bits += COLUMN_BITS_WIDTH'(sample_bits[k]);
    end
  end

  // block accumulators, which are the outputs
  localparam int DISTORTION_SUM_WIDTH = 32;
  localparam int BITS_SUM_WIDTH = 22;
  localparam int COST_SUM_WIDTH = 34;

  logic [DISTORTION_SUM_WIDTH-1:0] distortion_sum;
  logic [BITS_SUM_WIDTH-1:0]       bits_sum;
  logic [COST_SUM_WIDTH-1:0]       cost_sum;
  logic [DISTORTION_SUM_WIDTH-1:0] column_distortion;
  logic                            sum_clock;
  logic                            sum_column;

  assign column_distortion = DISTORTION_SUM_WIDTH'(distortion_delay[2]);
  assign sum_column = column[ALIGNED_TAP + 1];

  // a disabled lane loads zeros once, at the block's last column
  rc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (gate_enable(sum_column | column_last, hold, reset)),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (reset || !sum_column) begin
      distortion_sum <= '0;
      bits_sum <= '0;
      cost_sum <= '0;
    end else if (column_first) begin
      distortion_sum <= column_distortion;
      bits_sum <= BITS_SUM_WIDTH'(column_bits);
      cost_sum <= COST_SUM_WIDTH'(column_distortion) + COST_SUM_WIDTH'(column_scaled);
    end else begin
      distortion_sum <= distortion_sum + column_distortion;
      bits_sum <= bits_sum + BITS_SUM_WIDTH'(column_bits);
      cost_sum <= cost_sum + COST_SUM_WIDTH'(column_distortion) + COST_SUM_WIDTH'(column_scaled);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (!hold) begin
      sum_valid <= column_last;
    end
  end

  assign dsum = distortion_sum;
  assign rsum = 32'(bits_sum);
  assign jsum = 40'(cost_sum);

endmodule
