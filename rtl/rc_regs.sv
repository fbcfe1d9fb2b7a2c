module rc_regs (
  input  logic            pclk,
  input  logic            preset,
  input  logic            clk,
  input  logic            reset,
  input  logic            preset_in_clk,
  input  logic            apb_sel,
  input  logic            apb_enable,
  input  logic            apb_write,
  input  logic [11:0]     apb_addr,
  input  logic [31:0]     apb_wdata,
  output logic [31:0]     apb_rdata,
  output logic            apb_ready,
  output logic            apb_slverr,
  input  logic            block_done,
  output rc_pkg::config_t cfg,
  output logic            cfg_valid
);

  import rc_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LANE_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_QP_OVERRIDE = 12'h008;
  localparam logic [11:0] ADDRESS_LAMBDA_OVERRIDE = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_BLOCK_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5243_0001;

  // address decode
  logic select_id;
  logic select_lane_ctrl;
  logic select_qp_override;
  logic select_lambda_override;
  logic select_status;
  logic select_block_count;
  logic select_writable;
  logic select_any;

  assign select_id = apb_addr == ADDRESS_ID;
  assign select_lane_ctrl = apb_addr == ADDRESS_LANE_CTRL;
  assign select_qp_override = apb_addr == ADDRESS_QP_OVERRIDE;
  assign select_lambda_override = apb_addr == ADDRESS_LAMBDA_OVERRIDE;
  assign select_status = apb_addr == ADDRESS_STATUS;
  assign select_block_count = apb_addr == ADDRESS_BLOCK_COUNT;
  assign select_writable = select_lane_ctrl | select_qp_override | select_lambda_override;
  assign select_any = select_writable | select_id | select_status | select_block_count;

  // configuration registers
  config_t settings;
  logic    write_strobe;

  assign write_strobe = apb_sel & apb_enable & apb_ready & apb_write;

  always_ff @(posedge pclk) begin
    if (preset) begin
      settings <= CONFIG_RESET;
    end else if (write_strobe) begin
      if (select_lane_ctrl) begin
        settings.lane_en <= apb_wdata[2:0];
        settings.forced <= apb_wdata[5:4];
      end
      if (select_qp_override) begin
        settings.qp_override <= apb_wdata[31];
        settings.qp <= apb_wdata[5:0];
      end
      if (select_lambda_override) begin
        settings.lambda_override <= apb_wdata[31];
        settings.lambda <= apb_wdata[19:0];
      end
    end
  end

  // crossings
  logic        count_settled;
  logic        config_synced;
  logic        clk_in_reset;
  logic [31:0] block_count;
  logic [31:0] block_count_seen;

  rc_regs_handshake #(
    .WIDTH         ($bits(config_t)),
    .RESET_VALUE   (CONFIG_RESET),
    .SETTLE_CYCLES (4)
  ) u_config_crossing (
    .source_clk     (pclk),
    .source_reset   (preset),
    .source_word    (settings),
    .source_changed (write_strobe & select_writable),
    .source_synced  (config_synced),
    .source_settled (),
    .target_clk     (clk),
    .target_reset   (reset),
    .target_hold    (preset_in_clk),
    .target_clear   (1'b0),
    .target_word    (cfg),
    .target_valid   (cfg_valid)
  );

  // block_done comes from the cost output across the die
  logic block_counted;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_counted <= 1'b0;
      block_count <= '0;
    end else begin
      block_counted <= block_done;
      if (block_counted) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

  // The count crosses to the slow clock, so a request cut by a clk reset
  // needs up to four pclk periods to drain. 64 cycles of clk cover them.
  rc_regs_handshake #(
    .WIDTH         (32),
    .RESET_VALUE   ('0),
    .SETTLE_CYCLES (64)
  ) u_count_crossing (
    .source_clk     (clk),
    .source_reset   (reset),
    .source_word    (block_count),
    .source_changed (block_counted),
    .source_synced  (),
    .source_settled (count_settled),
    .target_clk     (pclk),
    .target_reset   (preset),
    .target_hold    (1'b0),
    .target_clear   (clk_in_reset),
    .target_word    (block_count_seen),
    .target_valid   ()
  );

  // A clk reset can be shorter than a pclk period. It is stretched until the
  // count sender has settled, so pclk always sees it and clears its count.
  logic clk_restarting;

  always_ff @(posedge clk) begin
    if (reset) begin
      clk_restarting <= 1'b1;
    end else begin
      clk_restarting <= ~count_settled;
    end
  end

  rc_sync u_clk_reset_sync (
    .clk      (pclk),
    .reset    (preset),
    .async_in (clk_restarting),
    .sync_out (clk_in_reset)
  );

  // read data and response
  logic [31:0] read_value;
  logic        response_load;
  logic        response_error;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_lane_ctrl) begin
      read_value[2:0] = settings.lane_en;
      read_value[5:4] = settings.forced;
    end
    if (select_qp_override) begin
      read_value[31] = settings.qp_override;
      read_value[5:0] = settings.qp;
    end
    if (select_lambda_override) begin
      read_value[31] = settings.lambda_override;
      read_value[19:0] = settings.lambda;
    end
    if (select_status) begin
      read_value[0] = config_synced;
      read_value[1] = clk_in_reset;
    end
    if (select_block_count && !clk_in_reset) begin
      read_value = block_count_seen;
    end
  end

  // An access phase whose setup came during reset gets its ready one cycle
  // late instead of never.
  assign response_load = apb_sel & (~apb_enable | ~apb_ready);
  assign response_error = ~select_any
                        | (apb_write & ~select_writable)
                        | (~apb_write & select_block_count & clk_in_reset);

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= response_load;
      apb_slverr <= response_load & response_error;
      if (response_load && !apb_write) begin
        apb_rdata <= read_value;
      end else begin
        apb_rdata <= '0;
      end
    end
  end

endmodule
