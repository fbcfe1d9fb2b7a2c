module colusa_rc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [87:0]  res_data,
  input  logic         res_first,
  input  logic [40:0]  res_hdr,

  input  logic         ctx_valid,
  output logic         ctx_ready,
  input  logic [31:0]  ctx_data,
  input  logic         ctx_last,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [127:0] lvl_data,
  output logic         lvl_first,
  output logic [11:0]  lvl_tag,

  output logic         cost_valid,
  output logic [95:0]  cost_data,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;

  // resets
  logic reset;
  logic preset;

  rc_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  rc_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (preset)
  );

  // the registers' reset as clk sees it, so that no word from the pclk side
  // is taken before that side has been reset
  logic preset_in_clk;

  rc_reset_sync u_rst_sync_pclk_in_clk (
    .clk       (clk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (preset_in_clk)
  );

  // registers
  rc_pkg::config_t cfg;
  logic            cfg_valid;
  logic            block_done;

  rc_regs u_regs (
    .pclk       (pclk),
    .preset     (preset),
    .clk        (clk),
    .reset      (reset),
    .preset_in_clk (preset_in_clk),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .block_done (block_done),
    .cfg        (cfg),
    .cfg_valid  (cfg_valid)
  );

  // residual banks
  logic                      hold;
  logic                      read_enable;
  logic                      read_bank;
  logic [6:0]                read_address;
  logic                      read_last;
  logic                      read_next_last;
  logic [7:0][10:0]          read_data;
  logic [1:0]                bank_full;
  logic [1:0]                bank_start;
  rc_pkg::block_meta_t [1:0] bank_meta;

  rc_res_buf u_res_buf (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_first      (res_first),
    .res_hdr        (res_hdr),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_last      (read_last),
    .read_next_last (read_next_last),
    .read_data      (read_data),
    .bank_full      (bank_full),
    .bank_start     (bank_start),
    .bank_meta      (bank_meta)
  );

  // transpose and skew
  logic [1:0]          table_ready;
  logic [1:0]          table_half;
  logic                block_start;
  rc_pkg::block_meta_t block_meta;
  logic [1:0]          half_active;
  logic [S-1:0][10:0]  skewed;
  logic                step_valid;
  logic [4:0]          step_index;
  logic [2:0]          step_stripe;
  logic                step_first;
  logic                step_last;
  logic [3:0]          step_per;
  logic [2:0]          step_rem;
  logic                step_half;
  logic [2:0]          step_lane_en;
  logic                step_cols;
  logic                step_lines4;

  rc_transpose u_transpose (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .hold           (hold),
    .bank_full      (bank_full),
    .bank_meta      (bank_meta),
    .table_ready    (table_ready),
    .table_half     (table_half),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_last      (read_last),
    .read_next_last (read_next_last),
    .read_data      (read_data),
    .block_start    (block_start),
    .block_meta     (block_meta),
    .half_active    (half_active),
    .samples        (skewed),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .step_stripe    (step_stripe),
    .step_first     (step_first),
    .step_last      (step_last),
    .step_per       (step_per),
    .step_rem       (step_rem),
    .step_half      (step_half),
    .step_lane_en   (step_lane_en),
    .step_cols      (step_cols),
    .step_lines4    (step_lines4)
  );

  // quantizer
  rc_pkg::sample_t [S-1:0] samples;
  logic                    meta_valid;
  rc_pkg::block_meta_t     meta;

  rc_quant u_quant (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .hold         (hold),
    .samples_in   (skewed),
    .step_valid   (step_valid),
    .step_index   (step_index),
    .step_stripe  (step_stripe),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_per     (step_per),
    .step_rem     (step_rem),
    .step_half    (step_half),
    .step_lane_en (step_lane_en),
    .step_cols    (step_cols),
    .step_lines4  (step_lines4),
    .block_start  (block_start),
    .block_meta   (block_meta),
    .samples      (samples),
    .meta_valid   (meta_valid),
    .meta         (meta)
  );

  // cost tables
  rc_pkg::table_t [1:0] tables;

  rc_table u_table (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .hold        (hold),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_data    (ctx_data),
    .ctx_last    (ctx_last),
    .bank_start  (bank_start),
    .bank_meta   (bank_meta),
    .block_start (block_start),
    .block_bank  (read_bank),
    .half_active (half_active),
    .table_ready (table_ready),
    .table_half  (table_half),
    .tables      (tables)
  );

  // lanes
  logic [2:0]        word_valid_next;
  logic [2:0]        word_valid;
  logic [2:0][127:0] word_data;
  logic [2:0]        word_first;
  logic [2:0]        word_last;
  logic [2:0]        sum_valid;
  logic [2:0][31:0]  dsum;
  logic [2:0][31:0]  rsum;
  logic [2:0][39:0]  jsum;

  rc_lane #(.LANE(rc_pkg::LANE_TS)) u_lane_ts (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .hold            (hold),
    .samples         (samples),
    .tables          (tables),
    .word_valid_next (word_valid_next[rc_pkg::LANE_TS]),
    .word_valid      (word_valid[rc_pkg::LANE_TS]),
    .word_data       (word_data[rc_pkg::LANE_TS]),
    .word_first      (word_first[rc_pkg::LANE_TS]),
    .word_last       (word_last[rc_pkg::LANE_TS]),
    .sum_valid       (sum_valid[rc_pkg::LANE_TS]),
    .dsum            (dsum[rc_pkg::LANE_TS]),
    .rsum            (rsum[rc_pkg::LANE_TS]),
    .jsum            (jsum[rc_pkg::LANE_TS])
  );

  rc_lane #(.LANE(rc_pkg::LANE_HOR)) u_lane_hor (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .hold            (hold),
    .samples         (samples),
    .tables          (tables),
    .word_valid_next (word_valid_next[rc_pkg::LANE_HOR]),
    .word_valid      (word_valid[rc_pkg::LANE_HOR]),
    .word_data       (word_data[rc_pkg::LANE_HOR]),
    .word_first      (word_first[rc_pkg::LANE_HOR]),
    .word_last       (word_last[rc_pkg::LANE_HOR]),
    .sum_valid       (sum_valid[rc_pkg::LANE_HOR]),
    .dsum            (dsum[rc_pkg::LANE_HOR]),
    .rsum            (rsum[rc_pkg::LANE_HOR]),
    .jsum            (jsum[rc_pkg::LANE_HOR])
  );

  rc_lane #(.LANE(rc_pkg::LANE_VER)) u_lane_ver (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .hold            (hold),
    .samples         (samples),
    .tables          (tables),
    .word_valid_next (word_valid_next[rc_pkg::LANE_VER]),
    .word_valid      (word_valid[rc_pkg::LANE_VER]),
    .word_data       (word_data[rc_pkg::LANE_VER]),
    .word_first      (word_first[rc_pkg::LANE_VER]),
    .word_last       (word_last[rc_pkg::LANE_VER]),
    .sum_valid       (sum_valid[rc_pkg::LANE_VER]),
    .dsum            (dsum[rc_pkg::LANE_VER]),
    .rsum            (rsum[rc_pkg::LANE_VER]),
    .jsum            (jsum[rc_pkg::LANE_VER])
  );

  // cost output and winner
  // a lane repeats its sum pulse while hold is high, so only the cycle that
  // leaves the hold counts
  logic [2:0]          sum_taken;
  logic                win_valid;
  logic [1:0]          win_lane;
  rc_pkg::block_meta_t win_meta;

  assign sum_taken = sum_valid & ~{3{hold}};

  rc_cost u_cost (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .meta_valid (meta_valid),
    .meta       (meta),
    .sum_valid  (sum_taken),
    .dsum       (dsum),
    .rsum       (rsum),
    .jsum       (jsum),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .win_valid  (win_valid),
    .win_lane   (win_lane),
    .win_meta   (win_meta),
    .block_done (block_done)
  );

  // level buffers
  rc_lvl_buf u_lvl_buf (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .word_valid_next (word_valid_next),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_data       (word_data),
    .win_valid       (win_valid),
    .win_lane        (win_lane),
    .win_meta        (win_meta),
    .lvl_ready       (lvl_ready),
    .hold            (hold),
    .lvl_valid       (lvl_valid),
    .lvl_data        (lvl_data),
    .lvl_first       (lvl_first),
    .lvl_tag         (lvl_tag)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
