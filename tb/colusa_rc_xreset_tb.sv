`timescale 1ns / 1ps

module colusa_rc_xreset_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Inputs are unknown while their domain is in reset, since no port takes a
  // transfer then, and go idle after the third edge of the domain's clock after
  // release: the reset ends at the fourth, the first edge on which the logic
  // reads them. scan_in stays unknown throughout, as scan_en is low.
  logic        res_valid = 1'bx;
  logic [87:0] res_data = 'x;
  logic        res_first = 1'bx;
  logic [40:0] res_hdr = 'x;
  logic        ctx_valid = 1'bx;
  logic [31:0] ctx_data = 'x;
  logic        ctx_last = 1'bx;
  logic        lvl_ready = 1'bx;
  logic        apb_sel = 1'bx;
  logic        apb_enable = 1'bx;
  logic        apb_write = 1'bx;
  logic [11:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;
  logic [7:0]  scan_in = 'x;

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
  string sequence_name = "held";

  always #0.5 clk = ~clk;
  always #5.3 pclk = ~pclk;

  colusa_rc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_hdr    (res_hdr),
    .ctx_valid  (ctx_valid),
    .ctx_ready  (ctx_ready),
    .ctx_data   (ctx_data),
    .ctx_last   (ctx_last),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (lvl_ready),
    .lvl_data   (lvl_data),
    .lvl_first  (lvl_first),
    .lvl_tag    (lvl_tag),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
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

  function automatic int unknown_clk_controls();
    int count = 0;
    if ($isunknown(res_ready)) count++;
    if ($isunknown(ctx_ready)) count++;
    if ($isunknown(lvl_valid)) count++;
    if ($isunknown(lvl_first)) count++;
    if ($isunknown(cost_valid)) count++;
    if ($isunknown(scan_out[6:0])) count++;
    return count;
  endfunction

  function automatic int unknown_pclk_controls();
    int count = 0;
    if ($isunknown(apb_ready)) count++;
    if ($isunknown(apb_slverr)) count++;
    if ($isunknown(scan_out[7])) count++;
    return count;
  endfunction

  function automatic void report_unknown(input string phase, input int unknown);
    $display("XRESET FAIL %s: %0d control outputs unknown at %t", phase, unknown, $time);
    $display("  res_ready=%b ctx_ready=%b lvl_valid=%b lvl_first=%b cost_valid=%b apb_ready=%b apb_slverr=%b scan_out=%b",
             res_ready, ctx_ready, lvl_valid, lvl_first, cost_valid, apb_ready, apb_slverr, scan_out);
    errors++;
  endfunction

  task automatic check_known(input string phase);
    int unknown;
    unknown = unknown_controls();
    if (unknown != 0) begin
      report_unknown(phase, unknown);
    end
  endtask

  // A 4x4 block at QP 36 in two beats, shown from the edge at which rst_n takes effect until
  // both beats are taken. Its tag is 1 and lambda 2335.
  localparam logic [40:0] BLOCK_HEADER = {1'b0, 8'd1, 20'd2335, 6'd36, 2'd0, 2'd0, 2'd0};

  task automatic offer_block();
    int beat = 0;
    bit ready_seen;
    res_valid = 1'b1;
    res_first = 1'b1;
    res_hdr = BLOCK_HEADER;
    res_data = {8{11'h3F6}};
    for (int cycle = 0; cycle < 400 && beat < 2; cycle++) begin
      @(negedge clk);
      ready_seen = res_ready === 1'b1;
      @(posedge clk);
      if (ready_seen) begin
        beat++;
        #0.1;
        res_first = 1'b0;
        res_hdr = '0;
        res_data = {8{11'h00A}};
      end
    end
    res_valid = 1'b0;
    res_data = '0;
  endtask

  // Both resets fall together a few cycles after power-up and each is held for its minimum, so
  // rst_n ends while the pclk domain is still waiting for presetn to take effect. Each domain's
  // outputs are checked from the edge at which its own reset takes effect.
  task automatic run_together();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        #0.1;
        {ctx_valid, ctx_last} = '0;
        ctx_data = '0;
        lvl_ready = 1'b1;
        fork
          offer_block();
          begin
            #0.2;
            rst_n = 1'b1;
          end
        join
      end
      begin
        repeat (4) @(posedge pclk);
        fork
          begin
            #3.0;
            presetn = 1'b1;
            repeat (3) @(posedge pclk);
            @(negedge pclk);
            {apb_sel, apb_enable, apb_write} = '0;
            apb_addr = '0;
            apb_wdata = '0;
          end
          for (int cycle = 0; cycle < 400; cycle++) begin
            @(negedge clk);
            if (unknown_pclk_controls() != 0) begin
              report_unknown("together, pclk domain after presetn took effect", unknown_pclk_controls());
            end
          end
        join
      end
      begin
        repeat (4) @(posedge clk);
        for (int cycle = 0; cycle < 460; cycle++) begin
          @(negedge clk);
          if (unknown_clk_controls() != 0) begin
            report_unknown("together, clk domain after rst_n took effect", unknown_clk_controls());
          end
        end
      end
    join
  endtask

  initial begin
    if ($value$plusargs("hold=%d", hold_cycles)) begin
      $display("reset held for %0d cycles of each clock", hold_cycles);
    end
    void'($value$plusargs("sequence=%s", sequence_name));
    $display("reset sequence %s", sequence_name);
    if (sequence_name == "held") begin
      run_held();
    end else if (sequence_name == "together") begin
      run_together();
    end else begin
      $display("XRESET FAIL unknown sequence %s", sequence_name);
      errors++;
    end
    finish_run();
  end

  // both resets from power-up, released together
  task automatic run_held();
    // minimum length in each domain, clocks running
    repeat (hold_cycles) @(posedge pclk);
    @(negedge clk);
    check_known("in reset");

    // release both resets, then check every clk cycle from the first on,
    // while each domain's inputs turn idle before its reset ends
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        {res_valid, res_first, ctx_valid, ctx_last, lvl_ready} = '0;
        res_data = '0;
        res_hdr = '0;
        ctx_data = '0;
      end
      begin
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        {apb_sel, apb_enable, apb_write} = '0;
        apb_addr = '0;
        apb_wdata = '0;
      end
      begin
        for (int cycle = 0; cycle < 200; cycle++) begin
          @(negedge clk);
          check_known("after reset");
        end
      end
    join
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  endtask

endmodule
