package rc_pkg;

  // sizing: samples a cycle, 4 by default; a level of the block sets another value with the define
  // RC_SAMPLES_PER_CYCLE (8 for colusa_rc_s8)
`ifdef RC_SAMPLES_PER_CYCLE
  localparam int SAMPLES_PER_CYCLE = `RC_SAMPLES_PER_CYCLE;
`else
  localparam int SAMPLES_PER_CYCLE = 4;
`endif
  localparam int BEAT_SAMPLES = 8;

  // port widths
  localparam int SAMPLE_WIDTH = 11;
  localparam int LEVEL_WIDTH = 16;
  localparam int HDR_WIDTH = 41;
  localparam int TAG_WIDTH = 8;
  localparam int LVL_TAG_WIDTH = 12;
  localparam int COST_WIDTH = 96;

  // header fields
  localparam int HDR_WIDTH_LSB = 0;
  localparam int HDR_HEIGHT_LSB = 2;
  localparam int HDR_COMP_LSB = 4;
  localparam int HDR_QP_LSB = 6;
  localparam int HDR_LAMBDA_LSB = 12;
  localparam int HDR_TAG_LSB = 32;
  localparam int HDR_NEW_CTX_BIT = 40;

  // arithmetic widths
  localparam int QP_WIDTH = 6;
  localparam int LAMBDA_WIDTH = 20;
  localparam int MAG_WIDTH = 11;
  localparam int DIST_WIDTH = 22;
  localparam int BIN_COST_WIDTH = 9;
  localparam int SCALED_COST_WIDTH = 20;
  localparam int MAX_BYPASS_BINS = 24;
  localparam int RATE_SUM_WIDTH = 32;
  localparam int DIST_SUM_WIDTH = 32;

  // contexts
  localparam int NUM_CTX = 15;
  localparam int CTX_SIG = 0;
  localparam int CTX_SIGN_TS = 3;
  localparam int CTX_SIGN_BDPCM = 6;
  localparam int CTX_GT1 = 9;
  localparam int CTX_GT1_BDPCM = 12;
  localparam int CTX_PAR = 13;
  localparam int CTX_GT3 = 14;
  localparam logic [14:0] EQUIPROBABLE = 15'd16384;

  // lanes
  localparam int LANE_TS = 0;
  localparam int LANE_HOR = 1;
  localparam int LANE_VER = 2;


  // block as sampled at its first beat, overrides applied
  typedef struct packed {
    logic [1:0]  width_code;
    logic [1:0]  height_code;
    logic [1:0]  comp;
    logic [5:0]  qp;
    logic [19:0] lambda;
    logic [7:0]  tag;
    logic [2:0]  lane_en;
    logic [1:0]  forced;
    logic        new_ctx;
  } block_meta_t;

  // configuration word from the registers
  typedef struct packed {
    logic [2:0]  lane_en;
    logic [1:0]  forced;
    logic        qp_override;
    logic [5:0]  qp;
    logic        lambda_override;
    logic [19:0] lambda;
  } config_t;

  localparam config_t CONFIG_RESET = '{lane_en: 3'b111, default: '0};

  // one sample for decision unit k, quantized and skewed
  typedef struct packed {
    logic        valid;
    logic        sign;
    logic [10:0] mag;
    logic [21:0] dist0;
    logic [21:0] dist1;
    logic [4:0]  step;
    logic [4:0]  line;
    logic        block_start;
    logic        block_end;
    logic        cols;
    logic        lines4;
    logic [2:0]  lane_en;
    logic        half;
  } sample_t;

  // one half of the cost table
  typedef struct packed {
    logic [NUM_CTX-1:0][1:0][19:0] scaled;
    logic [NUM_CTX-1:0][1:0][8:0]  bits;
    logic [MAX_BYPASS_BINS:0][20:0] bypass;
  } table_t;

  // quantizer and dequantizer scales by qp % 6
  function automatic logic [14:0] quant_scale(input logic [2:0] qp_rem);
    case (qp_rem)
      3'd0: return 15'd26214;
      3'd1: return 15'd23302;
      3'd2: return 15'd20560;
      3'd3: return 15'd18396;
      3'd4: return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  function automatic logic [6:0] level_scale(input logic [2:0] qp_rem);
    case (qp_rem)
      3'd0: return 7'd40;
      3'd1: return 7'd45;
      3'd2: return 7'd51;
      3'd3: return 7'd57;
      3'd4: return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  // round(32 * log2(1 + f / 32))
  function automatic logic [4:0] log2_fraction(input logic [4:0] f);
    case (f)
      5'd0: return 5'd0;
      5'd1: return 5'd1;
      5'd2: return 5'd3;
      5'd3: return 5'd4;
      5'd4: return 5'd5;
      5'd5: return 5'd7;
      5'd6: return 5'd8;
      5'd7: return 5'd9;
      5'd8: return 5'd10;
      5'd9: return 5'd11;
      5'd10: return 5'd13;
      5'd11: return 5'd14;
      5'd12: return 5'd15;
      5'd13: return 5'd16;
      5'd14: return 5'd17;
      5'd15: return 5'd18;
      5'd16: return 5'd19;
      5'd17: return 5'd20;
      5'd18: return 5'd21;
      5'd19: return 5'd22;
      5'd20: return 5'd22;
      5'd21: return 5'd23;
      5'd22: return 5'd24;
      5'd23: return 5'd25;
      5'd24: return 5'd26;
      5'd25: return 5'd27;
      5'd26: return 5'd27;
      5'd27: return 5'd28;
      5'd28: return 5'd29;
      5'd29: return 5'd30;
      5'd30: return 5'd31;
      default: return 5'd31;
    endcase
  endfunction

endpackage
