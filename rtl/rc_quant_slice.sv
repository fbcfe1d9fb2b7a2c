module rc_quant_slice (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [10:0] sample,
  input  logic [2:0]  scale_rem,
  input  logic [3:0]  floor_per,
  input  logic [2:0]  level_rem,
  input  logic [3:0]  level_per,

  output logic        sign,
  output logic [10:0] mag,
  output logic [21:0] dist0,
  output logic [21:0] dist1
);

  logic slice_clk;

  rc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // magnitude and quantizer scale
  logic        sign1;
  logic [10:0] abs1;
  logic [14:0] scale1;

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      sign1 <= 1'b0;
      abs1 <= 11'd0;
      scale1 <= 15'd0;
    end else begin
      sign1 <= sample[10];
      abs1 <= sample[10] ? 11'(-sample) : sample;
      scale1 <= rc_pkg::quant_scale(scale_rem);
    end
  end

  // |r| * QS in two partial products
  logic        sign2;
  logic [10:0] abs2;
  logic [18:0] low2;
  logic [17:0] high2;

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      sign2 <= 1'b0;
      abs2 <= 11'd0;
      low2 <= 19'd0;
      high2 <= 18'd0;
    end else begin
      sign2 <= sign1;
      abs2 <= abs1;
      low2 <= abs1 * scale1[7:0];
      high2 <= abs1 * scale1[14:8];
    end
  end

  // floor magnitude, and the same times 2^per
  // a << per is (|r| * QS) >> 14 with its low per bits cleared, so the
  // reconstruction needs no shifter
  logic [25:0] product;
  logic [10:0] floor_mag;
  logic [10:0] floor_scaled;
  logic [10:0] step_mask;
  assign product = 26'(low2) + (26'(high2) << 8);
  assign floor_mag = 11'(product >> (5'd14 + 5'(floor_per)));
  assign step_mask = 11'h7ff << floor_per;
  assign floor_scaled = 11'(product >> 14) & step_mask;

  logic        sign3;
  logic [10:0] abs3;
  logic [10:0] floor3;
  logic [10:0] scaled3;

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      sign3 <= 1'b0;
      abs3 <= 11'd0;
      floor3 <= 11'd0;
      scaled3 <= 11'd0;
    end else begin
      sign3 <= sign2;
      abs3 <= abs2;
      floor3 <= floor_mag;
      scaled3 <= floor_scaled;
    end
  end

  // m * LS * 2^per for both candidates
  logic [6:0] level;
  assign level = rc_pkg::level_scale(level_rem);

  logic        sign4;
  logic [10:0] abs4;
  logic [10:0] floor4;
  logic [17:0] scaled0;
  logic [17:0] scaled1;

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      sign4 <= 1'b0;
      abs4 <= 11'd0;
      floor4 <= 11'd0;
      scaled0 <= 18'd0;
      scaled1 <= 18'd0;
    end else begin
      sign4 <= sign3;
      abs4 <= abs3;
      floor4 <= floor3;
      scaled0 <= scaled3 * level;
      scaled1 <= scaled3 * level + (18'(level) << level_per);
    end
  end

  // reconstruction and error
  // QS * LS lies within 32 of 2^20, so rec(m0) never exceeds |r| and rec(m1)
  // is never below it. The errors are taken as magnitudes of 11 and 10 bits
  // (rec(m1) - |r| is at most one step, 912 at QP 63)
  logic [11:0] rec0;
  logic [11:0] rec1;
  assign rec0 = 12'((scaled0 + 18'd32) >> 6);
  assign rec1 = 12'((scaled1 + 18'd32) >> 6);

  logic        sign5;
  logic [10:0] floor5;
  logic [10:0] error0;
  logic [9:0]  error1;

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      sign5 <= 1'b0;
      floor5 <= 11'd0;
      error0 <= 11'd0;
      error1 <= 10'd0;
    end else begin
      sign5 <= sign4;
      floor5 <= floor4;
      error0 <= 11'(12'(abs4) - rec0);
      error1 <= 10'(rec1 - 12'(abs4));
    end
  end

  // squared error
  // D(m0) <= 2^20 and D(m1) < 2^20. Bit 1 of a square is always 0, so it
  // and the bits above those limits have no register
  logic [20:0] square0;
  logic [19:0] square1;
  logic [19:0] dist0_bits;
  logic [18:0] dist1_bits;
  assign square0 = 21'(error0) * 21'(error0);
  assign square1 = 20'(error1) * 20'(error1);

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      sign <= 1'b0;
      mag <= 11'd0;
      dist0_bits <= 20'd0;
      dist1_bits <= 19'd0;
    end else begin
      sign <= sign5;
      mag <= floor5;
      dist0_bits <= {square0[20:2], square0[0]};
      dist1_bits <= {square1[19:2], square1[0]};
    end
  end

  assign dist0 = {1'b0, dist0_bits[19:1], 1'b0, dist0_bits[0]};
  assign dist1 = {2'b00, dist1_bits[18:1], 1'b0, dist1_bits[0]};

endmodule
