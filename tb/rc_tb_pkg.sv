package rc_tb_pkg;

  import rc_model_pkg::*;

  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class rc_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) begin
        state = 1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit [127:0] wide();
      bit [63:0] high;
      bit [63:0] low;
      high = next();
      low = next();
      return {high, low};
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int pick_side();
      return 4 << range(0, 3);
    endfunction
  endclass

  // one item for the residual driver
  class rc_res_item;
    rc_block block;
    int id;
    int send_beats;
    bit stray;
    logic [87:0] stray_data;

    function new(rc_block block_in);
      block = block_in;
      send_beats = block_in.beats();
      stray = 0;
      stray_data = '0;
    endfunction
  endclass

  // sample styles
  localparam int STYLE_ZERO = 0;
  localparam int STYLE_SMALL = 1;
  localparam int STYLE_SCREEN = 2;
  localparam int STYLE_FULL = 3;
  localparam int STYLE_EXTREME = 4;
  localparam int STYLE_MIXED = 5;
  localparam int STYLES = 6;

  function automatic int random_sample(rc_random rng, int style);
    if (style == STYLE_MIXED) begin
      style = rng.range(0, STYLE_EXTREME);
    end
    case (style)
      STYLE_ZERO: begin
        if (rng.chance(90)) begin
          return 0;
        end
        return rng.range(-3, 3);
      end
      STYLE_SMALL: return rng.range(-24, 24);
      STYLE_SCREEN: begin
        if (rng.chance(60)) begin
          return 0;
        end
        if (rng.chance(70)) begin
          return rng.range(-12, 12);
        end
        return rng.range(-600, 600);
      end
      STYLE_FULL: return rng.range(-1024, 1023);
      STYLE_EXTREME: begin
        case (rng.range(0, 3))
          0: return -1024;
          1: return 1023;
          2: return rng.range(-1024, -1000);
          default: return rng.range(1000, 1023);
        endcase
      end
      default: return 0;
    endcase
  endfunction

  // lambda of the usual encoder rule, 0.57 * 2^((qp - 12) / 3), in units of 1/16
  function automatic int lambda_for_qp(int qp);
    real value;
    value = 0.57 * (2.0 ** ((qp - 12) / 3.0)) * 16.0;
    if (value > 1048575.0) begin
      return 1048575;
    end
    return int'(value);
  endfunction

  function automatic rc_block random_block(rc_random rng, int width, int height, int qp, int lambda,
                                           int tag, bit new_ctx, int style);
    rc_block block;
    block = new();
    block.width = width;
    block.height = height;
    block.comp = rng.range(0, 2);
    block.qp = qp;
    block.lambda = lambda;
    block.tag = tag & 8'hff;
    block.new_ctx = new_ctx;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        block.sample[y][x] = random_sample(rng, style);
      end
    end
    return block;
  endfunction

  // context states
  localparam int SET_UNIFORM = 0;
  localparam int SET_SKEWED = 1;
  localparam int SET_EXTREME = 2;
  localparam int SET_NEAR_HALF = 3;

  class rc_context_set;
    int p1 [CONTEXTS];

    function new();
      foreach (p1[i]) begin
        p1[i] = 16384;
      end
    endfunction
  endclass

  function automatic rc_context_set random_context_set(rc_random rng, int style);
    rc_context_set set;
    set = new();
    foreach (set.p1[i]) begin
      case (style)
        SET_UNIFORM: set.p1[i] = rng.range(0, 32767);
        SET_SKEWED: begin
          if (rng.chance(50)) begin
            set.p1[i] = rng.range(1, 2000);
          end else begin
            set.p1[i] = rng.range(30767, 32767);
          end
        end
        SET_EXTREME: begin
          case (rng.range(0, 4))
            0: set.p1[i] = 0;
            1: set.p1[i] = 1;
            2: set.p1[i] = 32767;
            3: set.p1[i] = 16384;
            default: set.p1[i] = rng.range(0, 32767);
          endcase
        end
        default: set.p1[i] = rng.range(12000, 20000);
      endcase
    end
    return set;
  endfunction

  function automatic logic [31:0] context_word(int tag, int index, int p1);
    logic [31:0] word;
    word = '0;
    word[31:24] = 8'(tag);
    word[19:16] = 4'(index);
    word[14:0] = 15'(p1);
    return word;
  endfunction

  // what the bench expects of one block on the cost and level ports
  class rc_expect;
    rc_block block;
    rc_result result;
    int seq;
    int order_x [$];
    int order_y [$];
    int cost_beats;
    bit cost_done;
    longint cost_done_cycle;
    int level_beats;
    bit level_seen;
    int level_errors;
  endclass

  // one block as the table builder takes it, with what bounds its table
  class rc_table_job;
    rc_block block;
    bit new_ctx;
    bit cut;
    bit may_build;
    int lambda;
    int samples;
    longint first_cycle;
    int beats_seen;
    longint taken_cycle;
    longint set_cycle;
    longint cost_cycle;
    longint ready_bound;
    longint ctx_ready_cycle;
    bit checked;
    longint last_cycle;
    bit cost_checked;
    rc_table_job ahead;
    rc_table_job bank_ahead;
    rc_table_job half_user;

    function new(rc_block block_in, int lambda_in, longint cycle);
      block = block_in;
      new_ctx = block_in.new_ctx;
      cut = 1'b0;
      may_build = 1'b0;
      lambda = lambda_in;
      samples = block_in.width * block_in.height;
      first_cycle = cycle;
      beats_seen = 1;
      taken_cycle = -1;
      set_cycle = -1;
      cost_cycle = -1;
      ready_bound = -1;
      ctx_ready_cycle = -1;
      checked = 1'b0;
      last_cycle = -1;
      cost_checked = 1'b0;
      ahead = null;
      bank_ahead = null;
      half_user = null;
    endfunction
  endclass

endpackage
