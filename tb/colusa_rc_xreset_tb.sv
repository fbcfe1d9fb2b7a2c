`timescale 1ns / 1ps

module colusa_rc_xreset_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [87:0] res_data = '0;
  logic [40:0] res_hdr = '0;
  logic [31:0] ctx_data = '0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [7:0] scan_in = '0;

  logic res_ready;
  logic ctx_ready;
  logic lvl_valid;
  logic [127:0] lvl_data;
  logic lvl_first;
  logic [11:0] lvl_tag;
  logic cost_valid;
  logic [95:0] cost_data;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [7:0] scan_out;

  int errors = 0;
  int hold_cycles = 4;

  always #0.5 clk = ~clk;
  always #5.3 pclk = ~pclk;

  colusa_rc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .res_valid  (1'b0),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_first  (1'b0),
    .res_hdr    (res_hdr),
    .ctx_valid  (1'b0),
    .ctx_ready  (ctx_ready),
    .ctx_data   (ctx_data),
    .ctx_last   (1'b0),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (1'b0),
    .lvl_data   (lvl_data),
    .lvl_first  (lvl_first),
    .lvl_tag    (lvl_tag),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // control outputs that must be known
  function automatic int unknown_controls();
    int count = 0;
    if ($isunknown(res_ready)) count++;
    if ($isunknown(ctx_ready)) count++;
    if ($isunknown(lvl_valid)) count++;
    if ($isunknown(lvl_first)) count++;
    if ($isunknown(cost_valid)) count++;
    if ($isunknown(apb_ready)) count++;
    if ($isunknown(apb_slverr)) count++;
    if ($isunknown(scan_out)) count++;
    return count;
  endfunction

  task automatic check_known(input string phase);
    int unknown;
    unknown = unknown_controls();
    if (unknown != 0) begin
      $display("XRESET FAIL %s: %0d control outputs unknown at %t", phase, unknown, $time);
      $display("  res_ready=%b ctx_ready=%b lvl_valid=%b lvl_first=%b cost_valid=%b apb_ready=%b apb_slverr=%b scan_out=%b",
               res_ready, ctx_ready, lvl_valid, lvl_first, cost_valid, apb_ready, apb_slverr, scan_out);
      errors++;
    end
  endtask

  initial begin
    if ($value$plusargs("hold=%d", hold_cycles)) begin
      $display("reset held for %0d cycles of each clock", hold_cycles);
    end

    // minimum length in each domain, clocks running
    repeat (hold_cycles) @(posedge pclk);
    @(negedge clk);
    check_known("in reset");

    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check_known("after reset");
    end

    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
