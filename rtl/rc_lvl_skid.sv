module rc_lvl_skid (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic [11:0]  in_tag,
  output logic         in_ready,
  input  logic         lvl_ready,
  output logic         lvl_valid,
  output logic [127:0] lvl_data,
  output logic         lvl_first,
  output logic [11:0]  lvl_tag
);

  typedef struct packed {
    logic         first;
    logic [11:0]  tag;
    logic [127:0] data;
  } beat_t;

  beat_t in_beat;
  beat_t out_beat;
  beat_t skid_beat;
  logic  skid_valid;
  logic  out_load;
  logic  out_fill;
  logic  skid_fill;
  logic  out_clk;
  logic  skid_clk;

  assign in_beat = '{first: in_first, tag: in_tag, data: in_data};
  assign in_ready = ~skid_valid;

  // lvl_ready only steers these two registers and their gates
  assign out_load = ~lvl_valid | lvl_ready;
  assign out_fill = out_load & (skid_valid | in_valid);
  assign skid_fill = in_valid & ~skid_valid & ~out_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      lvl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        lvl_valid <= skid_valid | in_valid;
      end
      if (skid_valid) begin
        skid_valid <= ~out_load;
      end else begin
        skid_valid <= skid_fill;
      end
    end
  end

  // output beat
  rc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_fill | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_beat <= '0;
    end else if (skid_valid) begin
      out_beat <= skid_beat;
    end else begin
      out_beat <= in_beat;
    end
  end

  // skid beat
  rc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_beat <= '0;
    end else begin
      skid_beat <= in_beat;
    end
  end

  assign lvl_data = out_beat.data;
  assign lvl_first = out_beat.first;
  assign lvl_tag = out_beat.tag;

endmodule
