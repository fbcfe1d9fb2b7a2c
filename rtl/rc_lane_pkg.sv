package rc_lane_pkg;

  // datapath widths
  localparam int MAG_WIDTH = 11;
  localparam int LEVEL_WIDTH = 12;
  localparam int CODED_WIDTH = 13;
  localparam int SIZE_WIDTH = 12;
  localparam int DELTA_WIDTH = 23;
  localparam int COMPARE_WIDTH = 25;

  // table constants, each as wide as its range
  localparam int PART_WIDTH = 22;
  localparam int FIRST_WIDTH = 23;
  localparam int PARITY_WIDTH = 21;
  localparam int THIRD_WIDTH = 22;
  localparam int GT3_WIDTH = 21;
  localparam int STEP_WIDTH = 18;
  localparam int SPAN_WIDTH = 23;

  typedef logic signed [LEVEL_WIDTH-1:0]   level_t;
  typedef logic signed [CODED_WIDTH-1:0]   coded_t;
  typedef logic signed [DELTA_WIDTH-1:0]   delta_t;
  typedef logic signed [COMPARE_WIDTH-1:0] compare_t;
  typedef logic signed [PART_WIDTH-1:0]    part_t;
  typedef logic signed [FIRST_WIDTH-1:0]   first_t;
  typedef logic signed [PARITY_WIDTH-1:0]  parity_t;
  typedef logic signed [THIRD_WIDTH-1:0]   third_t;
  typedef logic signed [GT3_WIDTH-1:0]     gt3_t;
  typedef logic        [STEP_WIDTH-1:0]    step_t;
  typedef logic signed [SPAN_WIDTH-1:0]    span_t;

  // TS view of a sample for its neighbours: {negative, rounded up, magnitude}
  localparam int VIEW_WIDTH = MAG_WIDTH + 2;

  // BDPCM view: {rounded up, negative, level of the rounded-down candidate}
  localparam int CANDIDATE_WIDTH = LEVEL_WIDTH + 2;

  // bypass bin counts 2 to 6 and 8 to 24 in steps of 2, one class each
  localparam int BYPASS_CLASSES = 14;
  localparam int BYPASS_STEPS = BYPASS_CLASSES - 1;

  // descriptor of a decided sample: {pair, nonzero, negative, gt1, parity, gt3, bypass class}
  localparam int DESCRIPTOR_WIDTH = 12;

  // stripe positions held in the neighbour line
  localparam int STEPS = 32;

  // smallest magnitude that takes bypass class i
  function automatic logic [SIZE_WIDTH-1:0] bypass_threshold(input int index);
    case (index)
      0: return 12'd4;
      1: return 12'd8;
      2: return 12'd12;
      3: return 12'd16;
      4: return 12'd20;
      5: return 12'd24;
      6: return 12'd32;
      7: return 12'd48;
      8: return 12'd80;
      9: return 12'd144;
      10: return 12'd272;
      11: return 12'd528;
      12: return 12'd1040;
      default: return 12'd2064;
    endcase
  endfunction

  function automatic logic [4:0] bypass_count(input int index);
    if (index < 5) begin
      return 5'(index + 2);
    end
    return 5'(2 * index - 2);
  endfunction

  // bypass class of magnitude + offset, for magnitude + offset > 3
  function automatic logic [3:0] bypass_class(input logic [SIZE_WIDTH-1:0] magnitude, input logic [1:0] offset);
    logic [3:0] index;
    index = '0;
    for (int i = 1; i < BYPASS_CLASSES; i++) begin
      if (magnitude >= bypass_threshold(i) - SIZE_WIDTH'(offset)) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // {valid, index of the class entered minus one} when magnitude + offset
  // is the first magnitude of a bypass class
  function automatic logic [4:0] bypass_step(input logic [SIZE_WIDTH-1:0] magnitude, input logic [1:0] offset);
    logic [4:0] step;
    step = '0;
    for (int i = 1; i < BYPASS_CLASSES; i++) begin
      if (magnitude == bypass_threshold(i) - SIZE_WIDTH'(offset)) begin
        step = {1'b1, 4'(i - 1)};
      end
    end
    return step;
  endfunction

  // context pair (nsig, s) of two neighbour coded values, 0 to 5 for
  // (0,0) (1,1) (1,2) (2,0) (2,1) (2,2)
  function automatic logic [2:0] context_pair(input logic nonzero_a, input logic negative_a,
                                             input logic nonzero_b, input logic negative_b);
    logic positive_a;
    logic positive_b;
    logic minus_a;
    logic minus_b;
    positive_a = nonzero_a & ~negative_a;
    positive_b = nonzero_b & ~negative_b;
    minus_a = nonzero_a & negative_a;
    minus_b = nonzero_b & negative_b;
    if (nonzero_a & nonzero_b) begin
      if ((positive_a & minus_b) | (minus_a & positive_b)) begin
        return 3'd3;
      end
      if (positive_a & positive_b) begin
        return 3'd4;
      end
      return 3'd5;
    end
    if (nonzero_a | nonzero_b) begin
      if (minus_a | minus_b) begin
        return 3'd2;
      end
      return 3'd1;
    end
    return 3'd0;
  endfunction

  function automatic logic [1:0] pair_nsig(input logic [2:0] pair);
    if (pair == 3'd0) begin
      return 2'd0;
    end
    if (pair < 3'd3) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [1:0] pair_sign(input logic [2:0] pair);
    case (pair)
      3'd1: return 2'd1;
      3'd2: return 2'd2;
      3'd4: return 2'd1;
      3'd5: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  // cost change of a magnitude growing from m + offset to m + offset + 1,
  // m + offset >= 1: {first, third, minus parity}, plus parity otherwise
  function automatic logic [2:0] growth_class(input logic [SIZE_WIDTH-1:0] magnitude,
                                              input logic signed [1:0] offset);
    logic signed [SIZE_WIDTH+1:0] grown;
    logic first;
    logic third;
    logic minus_parity;
    grown = $signed({2'b00, magnitude}) + (SIZE_WIDTH + 2)'(offset);
    first = grown == 14'sd1;
    third = grown == 14'sd3;
    minus_parity = (grown >= 14'sd5) & grown[0];
    return {first, third, minus_parity};
  endfunction

  // sign of delta + (x or -x) + (y or -y) + (z or -z)
  function automatic logic below_zero(input compare_t delta,
                                      input compare_t x,
                                      input logic     invert_x,
                                      input compare_t y,
                                      input logic     invert_y,
                                      input compare_t z,
                                      input logic     invert_z);
    compare_t   total;
    logic [1:0] negations;
    negations = 2'(invert_x) + 2'(invert_y) + 2'(invert_z);
    total = delta
          + (x ^ {COMPARE_WIDTH{invert_x}})
          + (y ^ {COMPARE_WIDTH{invert_y}})
          + (z ^ {COMPARE_WIDTH{invert_z}})
          + COMPARE_WIDTH'(negations);
    return total[COMPARE_WIDTH-1];
  endfunction

endpackage
