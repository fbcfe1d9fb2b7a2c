package rc_lane_pkg;

  // datapath widths
  localparam int LEVEL_WIDTH = 13;
  localparam int CODED_WIDTH = 14;
  localparam int MAGNITUDE_WIDTH = 13;
  localparam int DELTA_WIDTH = 23;
  localparam int CONSTANT_WIDTH = 23;
  localparam int COMPARE_WIDTH = 26;
  localparam int SAMPLE_RATE_WIDTH = 23;
  localparam int SAMPLE_BITS_WIDTH = 12;

  // bypass bin counts 2 to 6 and 8 to 24 in steps of 2, one class each
  localparam int BYPASS_CLASSES = 14;
  localparam int BYPASS_STEPS = BYPASS_CLASSES - 1;

  // published candidate views
  localparam int TS_CANDIDATE_WIDTH = 14;
  localparam int BDPCM_CANDIDATE_WIDTH = 2 * LEVEL_WIDTH;
  localparam int CODED_VIEW_WIDTH = 13;

  // descriptor of a decided sample: {pair, nz, neg, gt1, parity, gt3, bypass class}
  localparam int DESCRIPTOR_WIDTH = 12;

  // stripe positions held in the neighbour line
  localparam int STEPS = 32;

  // column taps from the input stage to the aligned stage, then words
  localparam int SUM_TAPS = 15;
  localparam int WORD_DELAY = 5;

  // smallest magnitude that takes bypass class i
  function automatic logic [MAGNITUDE_WIDTH-1:0] bypass_threshold(input int index);
    case (index)
      0: return 13'd4;
      1: return 13'd8;
      2: return 13'd12;
      3: return 13'd16;
      4: return 13'd20;
      5: return 13'd24;
      6: return 13'd32;
      7: return 13'd48;
      8: return 13'd80;
      9: return 13'd144;
      10: return 13'd272;
      11: return 13'd528;
      12: return 13'd1040;
      default: return 13'd2064;
    endcase
  endfunction

  function automatic logic [4:0] bypass_count(input int index);
    if (index < 5) begin
      return 5'(index + 2);
    end
    return 5'(2 * index - 2);
  endfunction

  // bypass class of magnitude m + offset (m + offset > 3), as an index
  function automatic logic [3:0] bypass_class(input logic [MAGNITUDE_WIDTH-1:0] magnitude, input logic [1:0] offset);
    logic [3:0] index;
    index = '0;
    for (int i = 1; i < BYPASS_CLASSES; i++) begin
      if (magnitude >= bypass_threshold(i) - MAGNITUDE_WIDTH'(offset)) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // bypass cost step when a magnitude grows into m + offset:
  // {valid, index of the class it enters, minus one}
  function automatic logic [4:0] bypass_step(input logic [MAGNITUDE_WIDTH-1:0] magnitude, input logic [1:0] offset);
    logic [4:0] step;
    step = '0;
    for (int i = 1; i < BYPASS_CLASSES; i++) begin
      if (magnitude == bypass_threshold(i) - MAGNITUDE_WIDTH'(offset)) begin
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

  // cost change class of a magnitude growing from m + offset to m + offset + 1,
  // m + offset >= 1: {first, third, minus parity}, plus parity otherwise
  function automatic logic [2:0] growth_class(input logic [MAGNITUDE_WIDTH-1:0] magnitude,
                                              input logic signed [1:0] offset);
    logic signed [MAGNITUDE_WIDTH+1:0] grown;
    logic first;
    logic third;
    logic minus_parity;
    grown = $signed({2'b00, magnitude}) + (MAGNITUDE_WIDTH + 2)'(offset);
    first = grown == 15'sd1;
    third = grown == 15'sd3;
    minus_parity = (grown >= 15'sd5) & grown[0];
    return {first, third, minus_parity};
  endfunction

  // sign test of delta + (x or -x) + (y or -y)
  function automatic logic below_zero(input logic signed [DELTA_WIDTH-1:0] delta,
                                      input logic signed [CONSTANT_WIDTH-1:0] x,
                                      input logic invert_x,
                                      input logic signed [CONSTANT_WIDTH-1:0] y,
                                      input logic invert_y);
    logic signed [COMPARE_WIDTH-1:0] total;
    logic signed [COMPARE_WIDTH-1:0] x_term;
    logic signed [COMPARE_WIDTH-1:0] y_term;
    x_term = COMPARE_WIDTH'(x) ^ {COMPARE_WIDTH{invert_x}};
    y_term = COMPARE_WIDTH'(y) ^ {COMPARE_WIDTH{invert_y}};
    total = COMPARE_WIDTH'(delta) + x_term + y_term + COMPARE_WIDTH'({invert_x & invert_y, invert_x ^ invert_y});
    return total[COMPARE_WIDTH-1];
  endfunction

endpackage
