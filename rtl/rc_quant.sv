module rc_quant (
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,
  input  logic                                              hold,

  input  logic [rc_pkg::SAMPLES_PER_CYCLE-1:0][10:0]        samples_in,
  input  logic                                              step_valid,
  input  logic [4:0]                                        step_index,
  input  logic [2:0]                                        step_stripe,
  input  logic                                              step_first,
  input  logic                                              step_last,
  input  logic [3:0]                                        step_per,
  input  logic [2:0]                                        step_rem,
  input  logic                                              step_half,
  input  logic [2:0]                                        step_lane_en,
  input  logic                                              step_cols,
  input  logic                                              step_lines4,

  input  logic                                              block_start,
  input  rc_pkg::block_meta_t                               block_meta,

  output rc_pkg::sample_t [rc_pkg::SAMPLES_PER_CYCLE-1:0]   samples,
  output logic                                              meta_valid,
  output rc_pkg::block_meta_t                               meta
);

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;
  localparam int DEPTH = 6;
  localparam int LINE = DEPTH + S - 1;

  typedef struct packed {
    logic [4:0] index;
    logic [2:0] stripe;
    logic       first;
    logic       last;
    logic [3:0] per;
    logic [2:0] rem;
    logic       half;
    logic [2:0] lane_en;
    logic       cols;
    logic       lines4;
  } step_t;

  // step information, one entry per cycle behind unit 0
  logic [LINE:0]  line_valid;
  step_t [LINE:0] line;
  logic           line_clk;

  assign line_valid[0] = step_valid;
  assign line[0].index = step_index;
  assign line[0].stripe = step_stripe;
  assign line[0].first = step_first;
  assign line[0].last = step_last;
  assign line[0].per = step_per;
  assign line[0].rem = step_rem;
  assign line[0].half = step_half;
  assign line[0].lane_en = step_lane_en;
  assign line[0].cols = step_cols;
  assign line[0].lines4 = step_lines4;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid[LINE:1] <= '0;
    end else if (!hold) begin
      line_valid[LINE:1] <= line_valid[LINE-1:0];
    end
  end

  rc_clock_gate u_gate_line (
    .clk         (clk),
    .enable      ((~hold & (line_valid[LINE-1:0] != '0)) | reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line[LINE:1] <= '0;
    end else begin
      line[LINE:1] <= line[LINE-1:0];
    end
  end

  // slices
  for (genvar k = 0; k < S; k++) begin : g_slice
    logic [DEPTH:0] unit_valid;

    for (genvar j = 0; j <= DEPTH; j++) begin : g_valid
      if (k < 4) begin : g_low
        assign unit_valid[j] = line_valid[k + j];
      end else begin : g_high
        assign unit_valid[j] = line_valid[k + j] & ~line[k + j].lines4;
      end
    end

    rc_quant_slice u_slice (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .enable    (~hold & (unit_valid[DEPTH-1:0] != '0)),
      .sample    (samples_in[k]),
      .scale_rem (line[k].rem),
      .floor_per (line[k + 2].per),
      .level_rem (line[k + 3].rem),
      .level_per (line[k + 3].per),
      .sign      (samples[k].sign),
      .mag       (samples[k].mag),
      .dist0     (samples[k].dist0),
      .dist1     (samples[k].dist1)
    );

    assign samples[k].valid = unit_valid[DEPTH];
    assign samples[k].step = line[k + DEPTH].index;
    assign samples[k].line = line[k + DEPTH].lines4 ? {line[k + DEPTH].stripe, 2'(k)} : {line[k + DEPTH].stripe[1:0], 3'(k)};
    assign samples[k].block_start = line[k + DEPTH].first;
    assign samples[k].block_end = line[k + DEPTH].last;
    assign samples[k].cols = line[k + DEPTH].cols;
    assign samples[k].lines4 = line[k + DEPTH].lines4;
    assign samples[k].lane_en = line[k + DEPTH].lane_en;
    assign samples[k].half = line[k + DEPTH].half;
  end

  // blocks between their first read and their first sample out
  // four entries are enough. One block is being read, one waits in the other
  // array, and at most two have a first sample in the skew or the slices,
  // which takes seven cycles while every block drains for at least four.
  rc_pkg::block_meta_t [3:0] queue;
  logic [1:0]                queue_write;
  logic [1:0]                queue_read;
  logic [3:0]                queue_clk;

  assign meta_valid = line_valid[DEPTH] & line[DEPTH].first & ~hold;
  assign meta = queue[queue_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (block_start) begin
        queue_write <= queue_write + 2'd1;
      end
      if (meta_valid) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_queue
    rc_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      ((block_start & (queue_write == 2'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[e])
    );

    rc_pkg::block_meta_t entry;

    always_ff @(posedge queue_clk[e]) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= block_meta;
      end
    end

    assign queue[e] = entry;
  end

endmodule
