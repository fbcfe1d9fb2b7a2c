package rc_model_pkg;

  localparam int LANES = 3;
  localparam int CONTEXTS = 15;
  localparam int MAX_SIDE = 32;
  localparam int LANE_TS = 0;
  localparam int LANE_HOR = 1;
  localparam int LANE_VER = 2;

  // register view of the configuration word
  typedef struct packed {
    logic [2:0]  lane_en;
    logic [1:0]  forced;
    logic        qp_override;
    logic [5:0]  qp;
    logic        lambda_override;
    logic [19:0] lambda;
  } rc_config_t;

  localparam rc_config_t CONFIG_DEFAULT = '{lane_en: 3'b111, default: '0};

  // quantizer and reconstruction

  function automatic int quant_scale(int rem);
    case (rem)
      0: return 26214;
      1: return 23302;
      2: return 20560;
      3: return 18396;
      4: return 16384;
      default: return 14564;
    endcase
  endfunction

  function automatic int level_scale(int rem);
    case (rem)
      0: return 40;
      1: return 45;
      2: return 51;
      3: return 57;
      4: return 64;
      default: return 72;
    endcase
  endfunction

  function automatic int floor_magnitude(int abs_sample, int qp);
    longint product;
    product = longint'(abs_sample) * quant_scale(qp % 6);
    return int'(product >>> (14 + qp / 6));
  endfunction

  function automatic int reconstruct(int magnitude, int qp);
    longint value;
    value = longint'(magnitude) * level_scale(qp % 6) * (longint'(1) << (qp / 6));
    return int'((value + 32) >>> 6);
  endfunction

  function automatic int distortion(int abs_sample, int magnitude, int qp);
    int error;
    error = abs_sample - reconstruct(magnitude, qp);
    return error * error;
  endfunction

  // bin costs

  function automatic int log2_fraction(int f);
    int table_f [32] = '{0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
                         19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31};
    return table_f[f];
  endfunction

  // cost in 1/32 bit of a bin whose probability is p (1 to 32767, units of 2^-15)
  function automatic int probability_cost(int p);
    int e;
    int f;
    e = 0;
    while ((p >> (e + 1)) != 0) begin
      e++;
    end
    f = ((p << 5) >> e) & 31;
    return 32 * (15 - e) - log2_fraction(f);
  endfunction

  function automatic int context_bin_cost(int state, bit value);
    int p1;
    p1 = (state == 0) ? 1 : state;
    return probability_cost(value ? p1 : 32768 - p1);
  endfunction

  function automatic longint scaled_context_cost(int cost, int lambda);
    return (longint'(lambda) * cost + 256) >>> 9;
  endfunction

  function automatic longint scaled_bypass_cost(int bin_count, int lambda);
    return (longint'(lambda) * bin_count + 8) >>> 4;
  endfunction

  // rate syntax

  function automatic int bypass_bins(int remainder);
    int u;
    int v;
    int n;
    if (remainder < 10) begin
      return (remainder >> 1) + 2;
    end
    u = remainder - 10;
    v = (u >> 2) + 1;
    n = 0;
    while ((v >> (n + 1)) != 0) begin
      n++;
    end
    return 2 * n + 8;
  endfunction

  function automatic int signum(int value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic int sign_context(int left, int above);
    if (signum(left) == -signum(above)) begin
      return 0;
    end
    if (left >= 0 && above >= 0) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic int abs_value(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int remap_magnitude(int magnitude, int left, int above);
    int predictor;
    predictor = (abs_value(left) > abs_value(above)) ? abs_value(left) : abs_value(above);
    if (magnitude == predictor) begin
      return 1;
    end
    if (magnitude < predictor) begin
      return magnitude + 1;
    end
    return magnitude;
  endfunction

  // bins of one coded value, rate in 1/32 bit and lambda-scaled rate
  function automatic void price_value(input int lane, input int coded, input int left, input int above,
                                      input int states [CONTEXTS], input int lambda,
                                      output int rate, output longint scaled);
    int nsig;
    int magnitude;
    int cost;
    int bin_count;
    int context_sign;
    int context_gt1;

    nsig = (left != 0) + (above != 0);
    rate = 0;
    scaled = 0;

    cost = context_bin_cost(states[nsig], coded != 0);
    rate += cost;
    scaled += scaled_context_cost(cost, lambda);
    if (coded == 0) begin
      return;
    end

    context_sign = ((lane == LANE_TS) ? 3 : 6) + sign_context(left, above);
    cost = context_bin_cost(states[context_sign], coded < 0);
    rate += cost;
    scaled += scaled_context_cost(cost, lambda);

    if (lane == LANE_TS) begin
      magnitude = remap_magnitude(abs_value(coded), left, above);
      context_gt1 = 9 + nsig;
    end else begin
      magnitude = abs_value(coded);
      context_gt1 = 12;
    end
    cost = context_bin_cost(states[context_gt1], magnitude > 1);
    rate += cost;
    scaled += scaled_context_cost(cost, lambda);
    if (magnitude <= 1) begin
      return;
    end

    cost = context_bin_cost(states[13], ((magnitude - 2) & 1) != 0);
    rate += cost;
    scaled += scaled_context_cost(cost, lambda);
    cost = context_bin_cost(states[14], magnitude > 3);
    rate += cost;
    scaled += scaled_context_cost(cost, lambda);
    if (magnitude <= 3) begin
      return;
    end

    bin_count = bypass_bins((magnitude - 4) >> 1);
    rate += 32 * bin_count;
    scaled += scaled_bypass_cost(bin_count, lambda);
  endfunction

  // blocks

  class rc_block;
    int width;
    int height;
    int comp;
    int qp;
    int lambda;
    int tag;
    bit new_ctx;
    int sample [MAX_SIDE][MAX_SIDE];

    function new();
      width = 4;
      height = 4;
      comp = 0;
      qp = 0;
      lambda = 0;
      tag = 0;
      new_ctx = 0;
      foreach (sample[y, x]) begin
        sample[y][x] = 0;
      end
    endfunction

    function int beats();
      return width * height / 8;
    endfunction

    function logic [40:0] header();
      logic [40:0] value;
      value = '0;
      value[1:0] = size_code(width);
      value[3:2] = size_code(height);
      value[5:4] = 2'(comp);
      value[11:6] = 6'(qp);
      value[31:12] = 20'(lambda);
      value[39:32] = 8'(tag);
      value[40] = new_ctx;
      return value;
    endfunction

    // residual beat b holds raster samples 8b to 8b + 7
    function logic [87:0] beat(int b);
      logic [87:0] value;
      int index;
      for (int i = 0; i < 8; i++) begin
        index = 8 * b + i;
        value[11 * i +: 11] = 11'(sample[index / width][index % width]);
      end
      return value;
    endfunction
  endclass

  function automatic logic [1:0] size_code(int side);
    case (side)
      4: return 2'd0;
      8: return 2'd1;
      16: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic int size_from_code(logic [1:0] code);
    return 4 << code;
  endfunction

  // decisions of the three lanes for one block

  class rc_result;
    int level [LANES][MAX_SIDE][MAX_SIDE];
    int coded [LANES][MAX_SIDE][MAX_SIDE];
    longint dsum [LANES];
    longint rsum [LANES];
    longint jsum [LANES];
    bit enabled [LANES];
    int winner;
    int qp;
    int lambda;
  endclass

  function automatic int level_at(rc_result result, int lane, int x, int y);
    if (x < 0 || y < 0) begin
      return 0;
    end
    return result.level[lane][y][x];
  endfunction

  function automatic int coded_at(rc_result result, int lane, int x, int y);
    if (x < 0 || y < 0) begin
      return 0;
    end
    return result.coded[lane][y][x];
  endfunction

  function automatic int coded_value(rc_result result, int lane, int level, int x, int y);
    case (lane)
      LANE_TS: return level;
      LANE_HOR: return level - level_at(result, lane, x - 1, y);
      default: return level - level_at(result, lane, x, y - 1);
    endcase
  endfunction

  // one lane in raster order, greedy per sample
  function automatic void decide_lane(rc_block block, rc_result result, int lane,
                                      int qp, int lambda, int states [CONTEXTS]);
    int abs_sample;
    int magnitude [2];
    int level [2];
    int coded [2];
    int dist_value [2];
    int rate [2];
    longint scaled [2];
    longint cost [2];
    int left;
    int above;
    int pick;

    result.dsum[lane] = 0;
    result.rsum[lane] = 0;
    result.jsum[lane] = 0;
    for (int y = 0; y < block.height; y++) begin
      for (int x = 0; x < block.width; x++) begin
        abs_sample = abs_value(block.sample[y][x]);
        magnitude[0] = floor_magnitude(abs_sample, qp);
        magnitude[1] = magnitude[0] + 1;
        left = coded_at(result, lane, x - 1, y);
        above = coded_at(result, lane, x, y - 1);
        for (int c = 0; c < 2; c++) begin
          level[c] = (block.sample[y][x] < 0) ? -magnitude[c] : magnitude[c];
          coded[c] = coded_value(result, lane, level[c], x, y);
          dist_value[c] = distortion(abs_sample, magnitude[c], qp);
          price_value(lane, coded[c], left, above, states, lambda, rate[c], scaled[c]);
          cost[c] = dist_value[c] + scaled[c];
        end
        pick = (cost[1] < cost[0]) ? 1 : 0;
        result.level[lane][y][x] = level[pick];
        result.coded[lane][y][x] = coded[pick];
        result.dsum[lane] += dist_value[pick];
        result.rsum[lane] += rate[pick];
        result.jsum[lane] += cost[pick];
      end
    end
  endfunction

  function automatic int effective_qp(rc_block block, rc_config_t configuration);
    return configuration.qp_override ? int'(configuration.qp) : block.qp;
  endfunction

  function automatic int effective_lambda(rc_block block, rc_config_t configuration);
    return configuration.lambda_override ? int'(configuration.lambda) : block.lambda;
  endfunction

  function automatic rc_result code_block(rc_block block, rc_config_t configuration, int states [CONTEXTS]);
    rc_result result;
    bit [2:0] enabled;
    longint best;

    result = new();
    result.qp = effective_qp(block, configuration);
    result.lambda = effective_lambda(block, configuration);
    enabled = configuration.lane_en;
    if (configuration.forced != 0) begin
      enabled[configuration.forced - 1] = 1'b1;
    end
    if (enabled == 3'b000) begin
      enabled[LANE_TS] = 1'b1;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      result.enabled[lane] = enabled[lane];
      if (enabled[lane]) begin
        decide_lane(block, result, lane, result.qp, result.lambda, states);
      end else begin
        result.dsum[lane] = 0;
        result.rsum[lane] = 0;
        result.jsum[lane] = 0;
      end
    end

    // lowest Jsum, ties to the lower lane
    if (configuration.forced != 0) begin
      result.winner = configuration.forced - 1;
    end else begin
      result.winner = -1;
      best = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (enabled[lane] && (result.winner < 0 || result.jsum[lane] < best)) begin
          result.winner = lane;
          best = result.jsum[lane];
        end
      end
    end
    return result;
  endfunction

  // stripes along the longer side, then step, then line
  function automatic void level_order(int width, int height, int samples_per_cycle,
                                      ref int order_x [$], ref int order_y [$]);
    int lines;
    int stripes;
    int steps;
    bit rows;

    rows = (width >= height);
    lines = (width < height) ? width : height;
    if (samples_per_cycle < lines) begin
      lines = samples_per_cycle;
    end
    stripes = (rows ? height : width) / lines;
    steps = rows ? width : height;
    order_x.delete();
    order_y.delete();
    for (int s = 0; s < stripes; s++) begin
      for (int t = 0; t < steps; t++) begin
        for (int k = 0; k < lines; k++) begin
          order_x.push_back(rows ? t : s * lines + k);
          order_y.push_back(rows ? s * lines + k : t);
        end
      end
    end
  endfunction

  function automatic logic [95:0] cost_beat(rc_result result, int lane, int tag);
    logic [95:0] value;
    value = '0;
    value[31:0] = 32'(result.dsum[lane]);
    value[63:32] = 32'(result.rsum[lane]);
    value[71:64] = 8'(tag);
    value[73:72] = 2'(lane);
    value[74] = result.enabled[lane];
    value[75] = (result.winner == lane);
    return value;
  endfunction

endpackage
