module colusa_rc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rc_model_pkg::*;
  import rc_tb_pkg::*;

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANE_CTRL = 12'h004;
  localparam logic [11:0] ADDR_QP_OVERRIDE = 12'h008;
  localparam logic [11:0] ADDR_LAMBDA_OVERRIDE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5243_0001;
  localparam int LAMBDA_MAX = 1048575;

  // ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         res_valid;
  logic         res_ready;
  logic [87:0]  res_data;
  logic         res_first;
  logic [40:0]  res_hdr;
  logic         ctx_valid;
  logic         ctx_ready;
  logic [31:0]  ctx_data;
  logic         ctx_last;
  logic         lvl_valid;
  logic         lvl_ready;
  logic [127:0] lvl_data;
  logic         lvl_first;
  logic [11:0]  lvl_tag;
  logic         cost_valid;
  logic [95:0]  cost_data;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name;
  int seed;
  real period_ns;
  real pclk_offset_ns;
  rc_random rng;
  rc_random drive_rng;
  rc_random apb_rng;
  int errors;
  longint cycle;
  int next_tag;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    end else if (errors == 41) begin
      $display("BENCH ERROR: later errors are counted but not printed");
    end
  endfunction

  function automatic string lane_name(int lane);
    case (lane)
      LANE_TS: return "TS";
      LANE_HOR: return "horizontal";
      LANE_VER: return "vertical";
      default: return "none";
    endcase
  endfunction

  function automatic string block_text(rc_expect e);
    return $sformatf("block %0d (tag %02x, %0dx%0d, qp %0d, lambda %0d, winner %s)", e.seq, e.block.tag,
                     e.block.width, e.block.height, e.result.qp, e.result.lambda, lane_name(e.result.winner));
  endfunction

  // configuration words

  function automatic logic [31:0] lane_ctrl_word(rc_config_t configuration);
    return {26'd0, configuration.forced, 1'b0, configuration.lane_en};
  endfunction

  function automatic logic [31:0] qp_override_word(rc_config_t configuration);
    return {configuration.qp_override, 25'd0, configuration.qp};
  endfunction

  function automatic logic [31:0] lambda_override_word(rc_config_t configuration);
    return {configuration.lambda_override, 11'd0, configuration.lambda};
  endfunction

  rc_config_t cfg_core;
  rc_config_t cfg_regs;
  bit cfg_settled;

  // clk domain reset tracking
  int clk_low_edges;
  int clk_high_edges;
  bit clk_in_reset;
  bit clk_checked;
  int clk_resets;
  bit clk_waits_for_pclk;

  // presetn as the clk side sees it, and whether a word that the registers held can have reached the core
  int presetn_clk_low_edges;
  int presetn_clk_high_edges;
  bit clk_sees_presetn;
  bit regs_reset_ended;
  realtime regs_reset_end_ns;
  bit core_word_held;

  // pclk domain reset tracking
  int pclk_low_edges;
  int pclk_high_edges;
  bit pclk_in_reset;
  bit pclk_checked;

  // residual input as the block sees it
  int states [CONTEXTS];
  rc_block in_block;
  rc_config_t in_config;
  int in_beats;
  bit in_active;
  int blocks_complete;
  int blocks_cut;
  int beats_discarded;
  rc_block done_blocks [$];
  rc_config_t done_configs [$];

  // context sets as the block sees them
  int ctx_wait_tags [$];
  rc_context_set taken_sets [$];
  rc_context_set ctx_collect;
  int ctx_next_index;
  int ctx_words_seen;
  int ctx_sets_taken;
  int ctx_sets_broken;
  bit ctx_ready_reported;
  bit ctx_after_index13;

  // table builder, as the ports show it
  localparam int LOCK_CYCLES = 53;
  localparam int TRANSPOSE_TO_COST = S + 18;
  rc_table_job table_jobs [$];
  rc_table_job ctx_wait_jobs [$];
  rc_table_job in_job;
  rc_table_job last_whole_job;
  rc_table_job next_half_user;
  int steady_counts [$];
  int steady_total;
  longint table_base;
  bit table_base_cut;
  bit table_fresh;
  bit table_known;
  int table_lambda;
  int table_waits_checked;
  int table_costs_checked;
  int table_costs_open;
  bit trace_tables;

  // outputs
  rc_expect expect_cost [$];
  rc_expect expect_lvl [$];
  rc_expect recent_blocks [$];
  int block_seq;
  int blocks_costed;
  int blocks_leveled;
  int cost_next_lane;
  longint first_cost_cycles [$];
  bit lvl_stalled;
  logic [127:0] lvl_data_held;
  logic lvl_first_held;
  logic [11:0] lvl_tag_held;
  logic [95:0] cost_data_held;
  bit clk_was_in_reset;
  realtime count_times [$];
  bit count_watch;
  bit count_watch_running;

  // drivers
  rc_res_item res_items [$];
  rc_res_item last_item;
  int item_count;
  rc_res_item res_item;
  bit res_busy;
  int res_beat;
  bit res_showing;
  bit res_showing_first;
  bit res_hold_first;
  int res_item_resets;
  int res_gap_percent;
  // item id, ctx_last and the word
  logic [64:0] ctx_words [$];
  int res_started_id;
  bit ctx_showing;
  int ctx_gap_percent;
  int ctx_driver_resets;
  int lvl_stall_percent;
  int lvl_stall_max;
  int lvl_stall_left;
  bit drivers_on;

  // clocks

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // pclk edges sit a quarter of a clk half period off the clk edges to keep the sampling race-free
    pclk_offset_ns = 0.23 * period_ns + 0.5 * period_ns * ((seed * 7) % 20);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          pclk = ~pclk;
          #5.0;
        end
      end
    join_none
  end

  // clk domain: monitors, reset tracking and drivers in one process so their order is fixed

  function automatic void check_clk_outputs();
    if ($isunknown({res_ready, ctx_ready, lvl_valid, cost_valid})) begin
      fail($sformatf("unknown handshake output: res_ready %b ctx_ready %b lvl_valid %b cost_valid %b",
                     res_ready, ctx_ready, lvl_valid, cost_valid));
    end
    if ($isunknown({lvl_data, lvl_first, lvl_tag, cost_data, scan_out})) begin
      fail("unknown data output on the level, cost or scan port");
    end
    if (clk_in_reset && (res_ready !== 1'b0 || ctx_ready !== 1'b0 || lvl_valid !== 1'b0 || cost_valid !== 1'b0)) begin
      fail($sformatf("port active while rst_n reset is in effect: res_ready %b ctx_ready %b lvl_valid %b cost_valid %b",
                     res_ready, ctx_ready, lvl_valid, cost_valid));
    end
    if (clk_waits_for_pclk && !pclk_in_reset && !clk_sees_presetn) begin
      clk_waits_for_pclk = 1'b0;
    end
    if (clk_waits_for_pclk && res_ready === 1'b1) begin
      fail("res_ready rose after rst_n, which ended in a presetn reset, before the registers' word after that reset");
      clk_waits_for_pclk = 1'b0;
    end
  endfunction

  function automatic void observe_residual();
    int index;
    if (!(res_valid === 1'b1 && res_ready === 1'b1)) begin
      return;
    end
    count_table_beat();
    if (res_first === 1'b1) begin
      if (in_active) begin
        mark_table_cut();
        blocks_cut++;
        if (in_block.new_ctx) begin
          fail("bench: a block that asked for contexts was cut short");
        end
      end
      if (!cfg_settled) begin
        fail("bench: a block started while the configuration was changing");
      end
      if (!core_word_held) begin
        fail($sformatf("block tag %02x coded with a configuration word that no register held since presetn",
                       res_hdr[39:32]));
      end
      in_block = new();
      in_block.width = size_from_code(res_hdr[1:0]);
      in_block.height = size_from_code(res_hdr[3:2]);
      in_block.comp = int'(res_hdr[5:4]);
      in_block.qp = int'(res_hdr[11:6]);
      in_block.lambda = int'(res_hdr[31:12]);
      in_block.tag = int'(res_hdr[39:32]);
      in_block.new_ctx = res_hdr[40];
      in_config = cfg_core;
      in_beats = 0;
      in_active = 1'b1;
      start_table_job();
      if (in_block.new_ctx) begin
        ctx_wait_tags.push_back(in_block.tag);
        ctx_wait_jobs.push_back(in_job);
      end
    end else if (!in_active) begin
      beats_discarded++;
      return;
    end
    for (int i = 0; i < 8; i++) begin
      index = 8 * in_beats + i;
      in_block.sample[index / in_block.width][index % in_block.width] = int'($signed(res_data[11 * i +: 11]));
    end
    in_beats++;
    if (in_beats == in_block.beats()) begin
      in_job.last_cycle = cycle;
      done_blocks.push_back(in_block);
      done_configs.push_back(in_config);
      in_active = 1'b0;
      blocks_complete++;
    end
  endfunction

  function automatic void observe_contexts();
    int tag;
    int index;
    int p1;
    bit last;
    if (ctx_after_index13 && ctx_ready !== 1'b0) begin
      fail("ctx_ready did not fall for a cycle after a word with index 13");
    end
    ctx_after_index13 = 1'b0;
    if (ctx_ready === 1'b1 && ctx_wait_jobs.size() > 0) begin
      if (ctx_wait_jobs[0].ctx_ready_cycle < 0) begin
        ctx_wait_jobs[0].ctx_ready_cycle = cycle;
      end
    end
    if (ctx_ready === 1'b1 && ctx_wait_tags.size() == 0) begin
      if (!ctx_ready_reported) begin
        fail("ctx_ready high while no block waits for a context set");
      end
      ctx_ready_reported = 1'b1;
    end else begin
      ctx_ready_reported = 1'b0;
    end
    if (!(ctx_valid === 1'b1 && ctx_ready === 1'b1)) begin
      return;
    end
    ctx_words_seen++;
    tag = int'(ctx_data[31:24]);
    index = int'(ctx_data[19:16]);
    p1 = int'(ctx_data[14:0]);
    last = ctx_last;
    ctx_after_index13 = (index == 13);
    if (index == 0) begin
      if (ctx_next_index >= 0) begin
        ctx_sets_broken++;
      end
      ctx_next_index = 0;
      ctx_collect = new();
    end else if (ctx_next_index < 0) begin
      return;
    end
    if (ctx_wait_tags.size() == 0 || index != ctx_next_index || tag != ctx_wait_tags[0] || last != (index == 14)) begin
      ctx_next_index = -1;
      ctx_sets_broken++;
      return;
    end
    ctx_collect.p1[index] = p1;
    if (index == 14) begin
      taken_sets.push_back(ctx_collect);
      void'(ctx_wait_tags.pop_front());
      if (ctx_wait_jobs.size() > 0) begin
        ctx_wait_jobs.pop_front().set_cycle = cycle;
      end
      ctx_next_index = -1;
      ctx_sets_taken++;
    end else begin
      ctx_next_index++;
    end
  endfunction

  function automatic void advance_model();
    rc_block block;
    rc_config_t configuration;
    rc_expect e;
    rc_context_set set;
    while (done_blocks.size() > 0) begin
      block = done_blocks[0];
      configuration = done_configs[0];
      if (block.new_ctx) begin
        if (taken_sets.size() == 0) begin
          return;
        end
        set = taken_sets.pop_front();
        states = set.p1;
      end
      void'(done_blocks.pop_front());
      void'(done_configs.pop_front());
      e = new();
      e.block = block;
      e.result = code_block(block, configuration, states);
      e.seq = block_seq++;
      if ($test$plusargs("trace_model")) begin
        $display("model %s new_ctx %b", block_text(e), block.new_ctx);
      end
      level_order(block.width, block.height, S, e.order_x, e.order_y);
      expect_cost.push_back(e);
      expect_lvl.push_back(e);
    end
  endfunction

  // Table bounds. The builder takes blocks one at a time in block order. A
  // block is in its bank two cycles after its first beat. When a held read
  // parks it, it is in by the third beat taken from then on or by the first
  // cost beat of the second whole block ahead, which filled the same bank,
  // whichever comes first. The half that a build writes was last read by the
  // last whole block ahead of the build before, and that block's first cost
  // beat shows when it left the transpose.
  function automatic void start_table_job();
    int lambda;
    bit certain;
    if (in_job != null && !in_job.cut) begin
      last_whole_job = in_job;
    end
    lambda = in_config.lambda_override ? int'(in_config.lambda) : in_block.lambda;
    in_job = new(in_block, lambda, cycle);
    in_job.ahead = last_whole_job;
    in_job.bank_ahead = last_whole_job == null ? null : last_whole_job.ahead;
    if (in_job.bank_ahead != null && in_job.bank_ahead.cost_cycle >= 0) begin
      in_job.taken_cycle = in_job.first_cycle + 2;
    end
    in_job.half_user = next_half_user;
    certain = in_job.new_ctx || table_fresh || (table_known && lambda != table_lambda);
    in_job.may_build = certain || !table_known || lambda != table_lambda;
    if (in_job.may_build) begin
      next_half_user = last_whole_job;
    end
    if (certain) begin
      table_known = 1'b1;
      table_lambda = lambda;
      table_fresh = 1'b0;
    end
    table_jobs.push_back(in_job);
  endfunction

  // a cut block may or may not have had its table built
  function automatic void mark_table_cut();
    if (in_job == null) begin
      return;
    end
    in_job.cut = 1'b1;
    if (in_job.may_build) begin
      table_known = 1'b0;
    end
  endfunction

  function automatic void count_table_beat();
    foreach (table_jobs[i]) begin
      if (table_jobs[i].taken_cycle < 0 && table_jobs[i].first_cycle < cycle) begin
        table_jobs[i].beats_seen++;
        if (table_jobs[i].beats_seen == 3) begin
          table_jobs[i].taken_cycle = later(cycle, table_jobs[i].first_cycle + 2);
        end
      end
    end
  endfunction

  // a block parked in the bank of a whole block is taken by that block's first cost beat at the latest
  function automatic void count_table_cost(rc_table_job costed);
    foreach (table_jobs[i]) begin
      if (table_jobs[i].taken_cycle < 0 && table_jobs[i].bank_ahead == costed) begin
        table_jobs[i].taken_cycle = later(cycle, table_jobs[i].first_cycle + 2);
      end
    end
  endfunction

  // a cycle is steady when the pipeline cannot stop in it, because a stop
  // needs two blocks past their first cost beat with the earlier still
  // sending level beats
  function automatic void count_steady_cycle();
    int costed;
    costed = 0;
    foreach (expect_lvl[i]) begin
      if (expect_lvl[i].cost_beats > 0) begin
        costed++;
      end
    end
    if (costed < 2) begin
      steady_total++;
    end
    while (steady_counts.size() <= cycle) begin
      steady_counts.push_back(steady_total);
    end
  endfunction

  // steady cycles after first, up to last
  function automatic int steady_between(longint first, longint last);
    if (first >= last) begin
      return 0;
    end
    return steady_counts[last] - steady_counts[first];
  endfunction

  // cycle of the count-th steady cycle after first, -1 while still ahead
  function automatic longint steady_after(longint first, int count);
    longint low;
    longint high;
    longint middle;
    if (steady_between(first, cycle) < count) begin
      return -1;
    end
    low = first + 1;
    high = cycle;
    while (low < high) begin
      middle = (low + high) / 2;
      if (steady_between(first, middle) >= count) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // cycle in which the half that a job writes is free, 0 when no block has
  // read it since rst_n, -1 while not yet known
  function automatic longint half_free_cycle(rc_table_job job);
    if (job.half_user == null) begin
      return 0;
    end
    if (job.half_user.cost_cycle < 0) begin
      return -1;
    end
    return steady_after(job.half_user.cost_cycle, LOCK_CYCLES - TRANSPOSE_TO_COST);
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // builder idle with the block in its bank; a cut ahead costs a cycle for the bank switch
  function automatic longint table_idle_cycle(int index);
    longint previous;
    bit previous_cut;
    previous = index == 0 ? table_base : table_jobs[index - 1].ready_bound;
    previous_cut = index == 0 ? table_base_cut : table_jobs[index - 1].cut;
    if (previous < 0 || table_jobs[index].taken_cycle < 0) begin
      return -1;
    end
    return later(previous, table_jobs[index].taken_cycle) + previous_cut;
  endfunction

  function automatic void update_table_bounds();
    rc_table_job job;
    longint idle;
    longint start;
    longint free;
    foreach (table_jobs[i]) begin
      job = table_jobs[i];
      if (job.ready_bound >= 0) begin
        continue;
      end
      idle = table_idle_cycle(i);
      if (idle < 0 || (job.new_ctx && job.set_cycle < 0)) begin
        break;
      end
      if (job.may_build) begin
        free = half_free_cycle(job);
        if (free < 0) begin
          break;
        end
        start = job.new_ctx ? job.set_cycle + 3 : idle + 3;
        job.ready_bound = later(start, free + 1) + 26;
      end else begin
        job.ready_bound = idle + 3;
      end
      if (trace_tables) begin
        $display("table of block tag %02x ready by cycle %0d", job.block.tag, job.ready_bound);
      end
    end
  endfunction

  // a first cost beat comes within W * H / L + S + 28 steady cycles of the later of its table's
  // bound and its last beat, or within W * H / L steady cycles of the whole block ahead's first
  // cost beat, whichever is later
  function automatic void check_table_costs();
    rc_table_job job;
    longint table_base_cycle;
    int lines;
    int table_cycles;
    int ahead_cycles;
    int table_need;
    int ahead_need;
    foreach (table_jobs[i]) begin
      job = table_jobs[i];
      if (job.cut || job.cost_checked || job.ready_bound < 0 || job.cost_cycle < 0
          || (job.ahead != null && job.ahead.cost_cycle < 0)) begin
        continue;
      end
      lines = job.block.width < job.block.height ? job.block.width : job.block.height;
      if (lines > S) begin
        lines = S;
      end
      table_base_cycle = later(job.ready_bound, job.last_cycle);
      table_cycles = job.samples / lines + S + 28;
      ahead_cycles = job.samples / lines;
      table_need = steady_between(table_base_cycle, job.cost_cycle - 1) - table_cycles + 1;
      ahead_need = job.ahead == null ? 1 : steady_between(job.ahead.cost_cycle, job.cost_cycle - 1) - ahead_cycles + 1;
      job.cost_checked = 1'b1;
      table_costs_checked++;
      if (trace_tables) begin
        $display("first cost beat of block tag %02x (%0dx%0d) at cycle %0d, steady cycles to spare %0d from its table, %s from the block ahead",
                 job.block.tag, job.block.width, job.block.height, job.cost_cycle, -table_need,
                 job.ahead == null ? "none" : $sformatf("%0d", -ahead_need));
      end
      if (table_need > 0 && ahead_need > 0) begin
        fail($sformatf("table bound: first cost beat of block tag %02x at cycle %0d, late by %0d steady cycles (table ready by %0d, last beat at %0d, block ahead's first cost beat at %0d)",
                       job.block.tag, job.cost_cycle, table_need < ahead_need ? table_need : ahead_need, job.ready_bound,
                       job.last_cycle, job.ahead == null ? -1 : job.ahead.cost_cycle));
      end
    end
  endfunction

  // a bound still open at the end waits either for steady cycles after the last one, so the
  // block met it, or for a take that never became known, which leaves it without a bound. Only
  // a block with fewer than two whole blocks ahead of it since rst_n can lack a take.
  function automatic void finish_table_costs();
    bit no_take;
    no_take = 1'b0;
    foreach (table_jobs[i]) begin
      if (table_jobs[i].ready_bound < 0 && table_jobs[i].taken_cycle < 0) begin
        no_take = 1'b1;
      end
      if (table_jobs[i].cut || table_jobs[i].cost_checked || table_jobs[i].cost_cycle < 0) begin
        continue;
      end
      if (no_take || table_jobs[i].ready_bound >= 0) begin
        table_costs_open++;
      end else begin
        table_costs_checked++;
      end
      if (trace_tables) begin
        $display("first cost beat of block tag %02x at cycle %0d: %s", table_jobs[i].block.tag, table_jobs[i].cost_cycle,
                 no_take ? "no bound, a take up to it not known" : "bound after the last cycle");
      end
    end
  endfunction

  // ctx_ready for a set rises two cycles after the builder is idle with its block
  function automatic void check_table_waits();
    rc_table_job job;
    longint idle;
    longint due;
    foreach (table_jobs[i]) begin
      job = table_jobs[i];
      if (!job.new_ctx || job.checked || job.cut) begin
        continue;
      end
      idle = table_idle_cycle(i);
      if (idle < 0) begin
        continue;
      end
      due = idle + 3;
      if (job.ctx_ready_cycle >= 0 || cycle > due) begin
        job.checked = 1'b1;
        table_waits_checked++;
        if (job.ctx_ready_cycle < 0 || job.ctx_ready_cycle > due) begin
          fail($sformatf("table bound: ctx_ready for the set of block tag %02x not high by cycle %0d (first beat at %0d, table ahead ready by %0d, ctx_ready at %0d)",
                         job.block.tag, due, job.first_cycle, i == 0 ? table_base : table_jobs[i - 1].ready_bound,
                         job.ctx_ready_cycle));
        end
      end
    end
    while (table_jobs.size() > 2) begin
      if (table_jobs[0].ready_bound < 0 || !(table_jobs[0].checked || !table_jobs[0].new_ctx)
          || !(table_jobs[0].cut || table_jobs[0].cost_checked)) begin
        break;
      end
      table_base = table_jobs[0].ready_bound;
      table_base_cut = table_jobs[0].cut;
      void'(table_jobs.pop_front());
    end
  endfunction

  // outputs may change only at the edge where a clk reset takes effect, unless a beat is offered
  function automatic bit reset_took_effect();
    return clk_in_reset && !clk_was_in_reset;
  endfunction

  function automatic void observe_cost();
    rc_expect e;
    int lane;
    logic [95:0] expected;
    if (cost_valid !== 1'b1 && !reset_took_effect() && cost_data !== cost_data_held) begin
      fail($sformatf("cost_data changed between cost beats: %h after %h", cost_data, cost_data_held));
    end
    cost_data_held = cost_data;
    if (cost_valid !== 1'b1) begin
      if (cost_next_lane != 0) begin
        fail($sformatf("cost beats of a block not on consecutive cycles: lane %s missing", lane_name(cost_next_lane)));
        cost_next_lane = 0;
      end
      return;
    end
    lane = int'(cost_data[73:72]);
    if (lane != cost_next_lane) begin
      fail($sformatf("cost beat for lane %0d where lane %s was due", lane, lane_name(cost_next_lane)));
      cost_next_lane = 0;
      return;
    end
    if (expect_cost.size() == 0) begin
      fail($sformatf("cost beat (lane %0d, tag %02x) with no complete block to report", lane, cost_data[71:64]));
      cost_next_lane = (lane + 1) % 3;
      return;
    end
    e = expect_cost[0];
    if (lane == 0) begin
      first_cost_cycles.push_back(cycle);
      foreach (table_jobs[i]) begin
        if (table_jobs[i].block == e.block) begin
          table_jobs[i].cost_cycle = cycle;
          count_table_cost(table_jobs[i]);
        end
      end
    end
    expected = cost_beat(e.result, lane, e.block.tag);
    if (cost_data !== expected) begin
      fail($sformatf("%s cost beat lane %s: Dsum %0d/%0d Rsum %0d/%0d tag %02x/%02x enabled %b/%b won %b/%b upper %h/%h (expected/got)",
                     block_text(e), lane_name(lane), expected[31:0], cost_data[31:0], expected[63:32], cost_data[63:32],
                     expected[71:64], cost_data[71:64], expected[74], cost_data[74], expected[75], cost_data[75],
                     expected[95:76], cost_data[95:76]));
    end
    if (e.result.enabled[lane] && cost_data[63:32] == 0) begin
      fail($sformatf("%s lane %s reports zero rate", block_text(e), lane_name(lane)));
    end
    e.cost_beats++;
    cost_next_lane = (lane + 1) % 3;
    if (lane == 2) begin
      e.cost_done = 1'b1;
      e.cost_done_cycle = cycle;
      void'(expect_cost.pop_front());
      blocks_costed++;
      count_times.push_back($realtime);
    end
  endfunction

  function automatic logic [127:0] expected_level_beat(rc_expect e, int lane, int b);
    logic [127:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[16 * i +: 16] = 16'(e.result.coded[lane][e.order_y[8 * b + i]][e.order_x[8 * b + i]]);
    end
    return beat;
  endfunction

  function automatic void check_level_beat(rc_expect e);
    int b;
    int n;
    int x;
    int y;
    int lane;
    logic [15:0] expected;
    logic [11:0] tag;
    b = e.level_beats;
    lane = e.result.winner;
    tag = {2'(e.block.comp), 2'(lane), 8'(e.block.tag)};
    if (lvl_first !== (b == 0)) begin
      fail($sformatf("%s level beat %0d: lvl_first %b", block_text(e), b, lvl_first));
    end
    if (lvl_tag !== tag) begin
      fail($sformatf("%s level beat %0d: lvl_tag %03x, expected %03x", block_text(e), b, lvl_tag, tag));
    end
    if (lvl_data !== expected_level_beat(e, lane, b)) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && e.result.enabled[other] && lvl_data === expected_level_beat(e, other, b)) begin
          fail($sformatf("%s level beat %0d carries the %s lane's values", block_text(e), b, lane_name(other)));
        end
      end
      foreach (recent_blocks[r]) begin
        for (int other = 0; other < LANES; other++) begin
          for (int ob = 0; ob < recent_blocks[r].block.beats(); ob++) begin
            if (recent_blocks[r].result.enabled[other] && lvl_data === expected_level_beat(recent_blocks[r], other, ob)) begin
              fail($sformatf("%s level beat %0d carries beat %0d of block %0d (tag %02x, %0dx%0d), lane %s", block_text(e), b,
                             ob, recent_blocks[r].seq, recent_blocks[r].block.tag, recent_blocks[r].block.width,
                             recent_blocks[r].block.height, lane_name(other)));
            end
          end
        end
      end
      if ($test$plusargs("trace_levels")) begin
        $display("  beat %0d expected %h got %h", b, expected_level_beat(e, lane, b), lvl_data);
      end
    end
    for (int i = 0; i < 8; i++) begin
      n = 8 * b + i;
      x = e.order_x[n];
      y = e.order_y[n];
      expected = 16'(e.result.coded[lane][y][x]);
      if (lvl_data[16 * i +: 16] !== expected) begin
        e.level_errors++;
        if (e.level_errors <= 4) begin
          fail($sformatf("%s level beat %0d value %0d at (%0d,%0d) lane %s: expected %0d got %0d (sample %0d)",
                         block_text(e), b, i, x, y, lane_name(lane), $signed(expected),
                         $signed(lvl_data[16 * i +: 16]), e.block.sample[y][x]));
        end
      end
    end
  endfunction

  function automatic void observe_levels();
    rc_expect e;
    if (lvl_stalled) begin
      if (lvl_valid !== 1'b1) begin
        fail("lvl_valid fell while lvl_ready was low");
      end else if (lvl_data !== lvl_data_held || lvl_first !== lvl_first_held || lvl_tag !== lvl_tag_held) begin
        fail("level beat changed while lvl_ready was low");
      end
    end
    if (lvl_valid !== 1'b1 && !reset_took_effect()
        && (lvl_data !== lvl_data_held || lvl_first !== lvl_first_held || lvl_tag !== lvl_tag_held)) begin
      fail($sformatf("level outputs changed while lvl_valid was low: first %b tag %03x data %h",
                     lvl_first, lvl_tag, lvl_data));
    end
    if (lvl_valid !== 1'b1 && expect_lvl.size() > 0) begin
      e = expect_lvl[0];
      if (e.level_beats > 0) begin
        fail($sformatf("%s: lvl_valid fell after level beat %0d of %0d", block_text(e), e.level_beats,
                       e.block.beats()));
      end
    end
    lvl_stalled = (lvl_valid === 1'b1 && lvl_ready !== 1'b1);
    lvl_data_held = lvl_data;
    lvl_first_held = lvl_first;
    lvl_tag_held = lvl_tag;
    if (lvl_valid !== 1'b1) begin
      return;
    end
    if (expect_lvl.size() == 0) begin
      if (lvl_ready === 1'b1) begin
        fail($sformatf("level beat (tag %03x, first %b) with no block expected", lvl_tag, lvl_first));
      end
      return;
    end
    e = expect_lvl[0];
    if (!e.level_seen) begin
      e.level_seen = 1'b1;
      if (!e.cost_done || e.cost_done_cycle >= cycle) begin
        fail($sformatf("%s first level beat before its three cost beats", block_text(e)));
      end
    end
    if (lvl_ready !== 1'b1) begin
      return;
    end
    check_level_beat(e);
    e.level_beats++;
    if (e.level_beats == e.block.beats()) begin
      recent_blocks.push_back(e);
      if (recent_blocks.size() > 4) begin
        void'(recent_blocks.pop_front());
      end
      void'(expect_lvl.pop_front());
      blocks_leveled++;
    end
  endfunction

  function automatic void flush_clk_domain();
    in_active = 1'b0;
    done_blocks.delete();
    done_configs.delete();
    ctx_wait_tags.delete();
    ctx_wait_jobs.delete();
    taken_sets.delete();
    table_jobs.delete();
    in_job = null;
    last_whole_job = null;
    next_half_user = null;
    table_base = 0;
    table_base_cut = 1'b0;
    table_fresh = 1'b1;
    table_known = 1'b0;
    ctx_next_index = -1;
    ctx_after_index13 = 1'b0;
    expect_cost.delete();
    expect_lvl.delete();
    count_times.delete();
    cost_next_lane = 0;
    lvl_stalled = 1'b0;
    blocks_costed = 0;
    foreach (states[i]) begin
      states[i] = 16384;
    end
  endfunction

  // The core may use a word from the end of rst_n only once the registers have held it after
  // their own reset, as the clk side sees that reset, and a presetn alone keeps its last word.
  function automatic void track_presetn_in_clk();
    if (presetn !== 1'b1) begin
      presetn_clk_high_edges = 0;
      presetn_clk_low_edges++;
      if (presetn_clk_low_edges == 4) begin
        clk_sees_presetn = 1'b1;
      end
    end else begin
      presetn_clk_low_edges = 0;
      if (clk_sees_presetn) begin
        presetn_clk_high_edges++;
        if (presetn_clk_high_edges == 4) begin
          clk_sees_presetn = 1'b0;
        end
      end
    end
  endfunction

  function automatic void track_core_word();
    if (clk_in_reset) begin
      core_word_held = 1'b0;
    end else if (regs_reset_ended && !pclk_in_reset && !clk_sees_presetn) begin
      core_word_held = 1'b1;
    end
  endfunction

  function automatic void track_clk_reset();
    track_presetn_in_clk();
    if (rst_n !== 1'b1) begin
      clk_high_edges = 0;
      clk_low_edges++;
      if (clk_low_edges == 4) begin
        clk_in_reset = 1'b1;
        clk_checked = 1'b1;
        clk_resets++;
        flush_clk_domain();
      end
    end else begin
      clk_low_edges = 0;
      if (clk_in_reset) begin
        clk_high_edges++;
        if (clk_high_edges == 4) begin
          clk_in_reset = 1'b0;
          clk_waits_for_pclk = pclk_in_reset || clk_sees_presetn;
        end
      end
    end
    track_core_word();
  endfunction

  function automatic int item_beats(rc_res_item item);
    return item.stray ? 1 : item.send_beats;
  endfunction

  function automatic void drive_residual();
    logic [40:0] junk_hdr;
    logic [87:0] junk_data;
    bit junk_first;
    bit res_gap;
    res_gap = drive_rng.chance(res_gap_percent);
    junk_hdr = 41'(drive_rng.wide());
    junk_data = 88'(drive_rng.wide());
    junk_first = drive_rng.chance(50);
    if (res_showing && res_ready === 1'b1) begin
      res_showing = 1'b0;
      res_beat++;
      if (res_beat >= item_beats(res_item)) begin
        res_busy = 1'b0;
      end
    end
    if (res_busy && res_item_resets != clk_resets) begin
      res_busy = 1'b0;
      res_showing = 1'b0;
    end
    if (!res_showing) begin
      if (!res_busy && res_items.size() > 0 && !res_hold_first) begin
        res_item = res_items.pop_front();
        res_started_id = res_item.id;
        res_busy = 1'b1;
        res_beat = 0;
        res_item_resets = clk_resets;
      end
      if (res_busy) begin
        if (!(res_beat == 0 && res_hold_first && !res_item.stray) && !res_gap) begin
          res_showing = 1'b1;
        end
      end
    end
    res_showing_first = 1'b0;
    if (res_showing) begin
      res_showing_first = !res_item.stray && res_beat == 0;
    end
    res_valid <= res_showing;
    if (res_showing) begin
      res_first <= res_showing_first;
      if (res_showing_first) begin
        res_hdr <= res_item.block.header();
      end else begin
        res_hdr <= junk_hdr;
      end
      if (res_item.stray) begin
        res_data <= res_item.stray_data;
      end else begin
        res_data <= res_item.block.beat(res_beat);
      end
    end else begin
      res_first <= junk_first;
      res_hdr <= junk_hdr;
      res_data <= junk_data;
    end
  endfunction

  function automatic void drive_contexts();
    bit ctx_gap;
    logic [31:0] junk_data;
    bit junk_last;
    ctx_gap = drive_rng.chance(ctx_gap_percent);
    junk_data = 32'(drive_rng.next());
    junk_last = drive_rng.chance(50);
    if (ctx_showing && ctx_ready === 1'b1) begin
      ctx_showing = 1'b0;
      void'(ctx_words.pop_front());
    end
    if (ctx_driver_resets != clk_resets) begin
      ctx_driver_resets = clk_resets;
      // sets of blocks that the reset dropped go, sets of blocks not yet sent stay
      ctx_words = ctx_words.find(word) with (int'(word[64:33]) > res_started_id);
      ctx_showing = 1'b0;
    end
    if (!ctx_showing && ctx_words.size() > 0 && !ctx_gap) begin
      ctx_showing = 1'b1;
    end
    ctx_valid <= ctx_showing;
    if (ctx_showing) begin
      ctx_data <= ctx_words[0][31:0];
      ctx_last <= ctx_words[0][32];
    end else begin
      ctx_data <= junk_data;
      ctx_last <= junk_last;
    end
  endfunction

  function automatic void drive_level_ready();
    bit stall;
    int length;
    stall = drive_rng.chance(lvl_stall_percent);
    length = drive_rng.range(1, lvl_stall_max);
    if (lvl_stall_left > 0) begin
      lvl_stall_left--;
    end else if (stall) begin
      lvl_stall_left = length;
    end
    lvl_ready <= (lvl_stall_left == 0);
  endfunction

  // ctx_ready held while a block waits for its set
  bit ctx_ready_before = 1'b0;
  bit ctx_taken_before = 1'b0;
  longint ctx_cut_cycle = -100;
  int ctx_ready_drops = 0;

  // Runs ahead of the other monitors, so the wait list is still the one of the cycle before.
  // A first beat that cuts the waiting block short may drop ctx_ready at any of the three edges
  // after the one that took it, so until 4 samples later.
  function automatic void check_ctx_ready_steady();
    if (ctx_ready_before && ctx_ready !== 1'b1 && !ctx_taken_before && ctx_wait_tags.size() > 0 && !clk_in_reset
        && cycle - ctx_cut_cycle > 4) begin
      ctx_ready_drops++;
      if (ctx_ready_drops <= 4) begin
        fail($sformatf("ctx_ready fell while the block tag %02x waits for its set and no word was taken",
                       ctx_wait_tags[0]));
      end
    end
    if (res_valid === 1'b1 && res_ready === 1'b1 && res_first === 1'b1 && in_active && in_block.new_ctx
        && ctx_wait_tags.size() == 1 && ctx_wait_tags[0] == in_block.tag) begin
      ctx_cut_cycle = cycle;
    end
    ctx_ready_before = ctx_ready === 1'b1;
    ctx_taken_before = ctx_valid === 1'b1 && ctx_ready === 1'b1;
  endfunction

  bit trace_ports;

  always @(posedge clk) begin
    cycle++;
    if (trace_ports && clk_checked) begin
      $display("T %0d rv%b rr%b rf%b cv%b cr%b lv%b lr%b lf%b co%b ld %h cd %h", cycle, res_valid, res_ready, res_first,
               ctx_valid, ctx_ready, lvl_valid, lvl_ready, lvl_first, cost_valid, lvl_data[31:0], cost_data[63:0]);
    end
    if (clk_checked) begin
      check_clk_outputs();
      check_ctx_ready_steady();
      observe_residual();
      observe_contexts();
      advance_model();
      observe_cost();
      observe_levels();
    end
    count_steady_cycle();
    if (clk_checked) begin
      update_table_bounds();
      check_table_costs();
      check_table_waits();
      clk_was_in_reset = clk_in_reset;
    end
    track_clk_reset();
    if (drivers_on) begin
      drive_contexts();
      drive_residual();
      drive_level_ready();
    end
  end

  // pclk domain

  always @(posedge pclk) begin
    if (pclk_checked) begin
      if ($isunknown({apb_ready, apb_slverr, apb_rdata})) begin
        fail($sformatf("unknown APB output: apb_ready %b apb_slverr %b apb_rdata %h", apb_ready, apb_slverr, apb_rdata));
      end
      if (pclk_in_reset && apb_ready !== 1'b0) begin
        fail("apb_ready high while presetn reset is in effect");
      end
    end
    if (presetn !== 1'b1) begin
      pclk_high_edges = 0;
      pclk_low_edges++;
      if (pclk_low_edges == 4) begin
        pclk_in_reset = 1'b1;
        pclk_checked = 1'b1;
      end
    end else begin
      pclk_low_edges = 0;
      if (pclk_in_reset) begin
        pclk_high_edges++;
        if (pclk_high_edges == 4) begin
          pclk_in_reset = 1'b0;
          regs_reset_ended = 1'b1;
          regs_reset_end_ns = $realtime;
        end
      end
    end
  end

  // APB master

  // inputs change 1 ns after the pclk edge, because the simulator can show a value assigned at
  // the edge from a suspended task to the flops that sample on the same edge
  task automatic apb_drive(input logic sel, input logic enable, input logic write, input logic [11:0] addr,
                           input logic [31:0] wdata);
    #1.0;
    apb_sel = sel;
    apb_enable = enable;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr,
                            input bit allow_wait = 1'b0, input bit at_edge = 1'b0);
    int waited;
    bit [127:0] junk;
    if (!at_edge) begin
      @(posedge pclk);
    end
    apb_drive(1'b1, 1'b0, write, addr, wdata);
    @(posedge pclk);
    apb_drive(1'b1, 1'b1, write, addr, wdata);
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1) begin
        break;
      end
      if (!allow_wait && waited == 0) begin
        fail($sformatf("apb_ready low in the access phase at address %03x", addr));
      end
      waited++;
      if (waited > 40) begin
        fail($sformatf("APB access at address %03x never completed", addr));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    junk = apb_rng.wide();
    apb_drive(1'b0, 1'b0, 1'b0, junk[75:64], junk[31:0]);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic slverr);
    apb_access(1'b0, addr, 32'd0, rdata, slverr);
  endtask

  task automatic apb_write_register(input logic [11:0] addr, input logic [31:0] wdata, input logic expected_slverr);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== expected_slverr || rdata !== 32'd0) begin
      fail($sformatf("write of %08x to %03x: apb_slverr %b apb_rdata %08x, expected %b and 0", wdata, addr, slverr,
                     rdata, expected_slverr));
    end
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected, input logic expected_slverr);
    logic [31:0] rdata;
    logic slverr;
    apb_read(addr, rdata, slverr);
    if (rdata !== expected || slverr !== expected_slverr) begin
      fail($sformatf("read of %03x: %08x with apb_slverr %b, expected %08x with %b", addr, rdata, slverr,
                     expected, expected_slverr));
    end
  endtask

  task automatic check_registers_hold(rc_config_t configuration);
    check_register(ADDR_ID, ID_VALUE, 1'b0);
    check_register(ADDR_LANE_CTRL, lane_ctrl_word(configuration), 1'b0);
    check_register(ADDR_QP_OVERRIDE, qp_override_word(configuration), 1'b0);
    check_register(ADDR_LAMBDA_OVERRIDE, lambda_override_word(configuration), 1'b0);
  endtask

  // configuration changes

  task automatic wait_clk(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic hold_new_blocks();
    res_hold_first = 1'b1;
    @(posedge clk);
    while (res_showing_first) begin
      @(posedge clk);
    end
  endtask

  task automatic release_new_blocks();
    res_hold_first = 1'b0;
  endtask

  task automatic write_config_registers(rc_config_t configuration);
    if (lane_ctrl_word(configuration) != lane_ctrl_word(cfg_regs)) begin
      apb_write_register(ADDR_LANE_CTRL, lane_ctrl_word(configuration), 1'b0);
    end
    if (qp_override_word(configuration) != qp_override_word(cfg_regs)) begin
      apb_write_register(ADDR_QP_OVERRIDE, qp_override_word(configuration), 1'b0);
    end
    if (lambda_override_word(configuration) != lambda_override_word(cfg_regs)) begin
      apb_write_register(ADDR_LAMBDA_OVERRIDE, lambda_override_word(configuration), 1'b0);
    end
    cfg_regs = configuration;
  endtask

  // the word has reached the core once STATUS says so, and a floor of 150 ns covers a slow handshake
  task automatic wait_config_arrival();
    logic [31:0] rdata;
    logic slverr;
    #150.0;
    for (int poll = 0; poll < 60; poll++) begin
      apb_read(ADDR_STATUS, rdata, slverr);
      if (rdata === 32'h1 && slverr === 1'b0) begin
        return;
      end
      if (rdata[31:1] !== 31'd0 && !clk_in_reset) begin
        fail($sformatf("STATUS reads %08x", rdata));
      end
    end
    fail("STATUS never showed the configuration held by the core");
  endtask

  task automatic set_config(rc_config_t configuration);
    hold_new_blocks();
    cfg_settled = 1'b0;
    write_config_registers(configuration);
    wait_config_arrival();
    cfg_core = configuration;
    cfg_settled = 1'b1;
    release_new_blocks();
  endtask

  function automatic rc_config_t random_config();
    rc_config_t configuration;
    configuration = CONFIG_DEFAULT;
    configuration.lane_en = 3'(rng.range(0, 7));
    configuration.forced = 2'(rng.range(1, 3));
    if (!rng.chance(30)) begin
      configuration.forced = 2'd0;
    end
    configuration.qp_override = rng.chance(30);
    configuration.qp = 6'(rng.range(0, 63));
    configuration.lambda_override = rng.chance(30);
    configuration.lambda = 20'(rng.range(0, LAMBDA_MAX));
    return configuration;
  endfunction

  // stimulus

  function automatic rc_block make_block(int width, int height, int qp, int lambda, bit new_ctx, int style);
    rc_block block;
    block = random_block(rng, width, height, qp, lambda, next_tag, new_ctx, style);
    next_tag = (next_tag + 1) & 8'hff;
    return block;
  endfunction

  function automatic int random_lambda(int qp);
    case (rng.range(0, 5))
      0: return 0;
      1: return LAMBDA_MAX;
      2: return rng.range(0, LAMBDA_MAX);
      3: return rng.range(0, 255);
      default: return lambda_for_qp(qp);
    endcase
  endfunction

  function automatic void queue_context_words(int tag, rc_context_set set, int first_index = 0, int last_index = 14);
    for (int i = first_index; i <= last_index; i++) begin
      ctx_words.push_back({32'(last_item_id()), 1'(i == 14), context_word(tag, i, set.p1[i])});
    end
  endfunction

  // sets are queued right after their block
  function automatic int last_item_id();
    return item_count;
  endfunction

  function automatic void queue_block_only(rc_block block);
    last_item = new(block);
    last_item.id = ++item_count;
    res_items.push_back(last_item);
  endfunction

  function automatic void queue_block(rc_block block, rc_context_set set = null);
    queue_block_only(block);
    if (block.new_ctx) begin
      if (set == null) begin
        set = random_context_set(rng, SET_UNIFORM + item_count % 4);
      end
      queue_context_words(block.tag, set);
    end
  endfunction

  function automatic void queue_block_with_set(rc_block block, int style);
    rc_context_set set;
    set = random_context_set(rng, style);
    queue_block(block, set);
  endfunction

  // wait until the driver is past the first beat of the last queued item
  task automatic wait_item_started(int limit = 20000);
    int id;
    id = last_item.id;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      if (res_busy && res_item.id == id && res_beat > 0) begin
        return;
      end
      if (!res_busy && res_items.size() == 0) begin
        return;
      end
    end
    fail("bench: a block never started");
  endtask

  function automatic void queue_cut_block(rc_block block, int beats);
    rc_res_item item;
    item = new(block);
    item.id = ++item_count;
    item.send_beats = beats;
    res_items.push_back(item);
  endfunction

  function automatic void queue_stray_beat();
    rc_res_item item;
    rc_block filler;
    filler = new();
    item = new(filler);
    item.id = ++item_count;
    item.stray = 1'b1;
    item.send_beats = 1;
    item.stray_data = 88'(rng.wide());
    res_items.push_back(item);
  endfunction

  function automatic rc_block random_size_block(bit new_ctx);
    int qp;
    int width;
    int height;
    int lambda;
    int style;
    qp = rng.range(0, 63);
    width = rng.pick_side();
    height = rng.pick_side();
    lambda = random_lambda(qp);
    style = rng.range(0, STYLES - 1);
    return make_block(width, height, qp, lambda, new_ctx, style);
  endfunction

  function automatic bit drained();
    return res_items.size() == 0 && !res_busy && done_blocks.size() == 0 && expect_cost.size() == 0
        && expect_lvl.size() == 0 && ctx_words.size() == 0;
  endfunction

  task automatic wait_drained(int limit = 30000);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("outputs missing after %0d cycles: %0d items to send, %0d blocks waiting for a set, %0d cost and %0d level blocks outstanding, %0d context words unsent",
                       limit, res_items.size() + res_busy, done_blocks.size(), expect_cost.size(),
                       expect_lvl.size(), ctx_words.size()));
        if (expect_lvl.size() > 0) begin
          fail($sformatf("%s has %0d of %0d level beats and %0d cost beats", block_text(expect_lvl[0]),
                         expect_lvl[0].level_beats, expect_lvl[0].block.beats(), expect_lvl[0].cost_beats));
        end
        return;
      end
    end
  endtask

  task automatic check_block_count();
    #200.0;
    check_register(ADDR_BLOCK_COUNT, 32'(blocks_costed), 1'b0);
  endtask

  // BLOCK_COUNT read back to back while blocks run: never ahead of the cost port, and no more
  // than COUNT_LAG_NS behind a block that ended at least COUNT_QUIET_NS after the one before
  localparam real COUNT_LAG_NS = 50.0;
  localparam real COUNT_QUIET_NS = 150.0;

  task automatic watch_block_count();
    logic [31:0] rdata;
    logic slverr;
    realtime loaded;
    int ended;
    int due;
    count_watch_running = 1'b1;
    while (count_watch) begin
      apb_read(ADDR_BLOCK_COUNT, rdata, slverr);
      // apb_rdata was loaded one pclk period before the access phase ended
      loaded = $realtime - 10.0;
      ended = 0;
      due = 0;
      foreach (count_times[i]) begin
        if (count_times[i] < loaded) begin
          ended = i + 1;
        end
        if (count_times[i] <= loaded - COUNT_LAG_NS && (i == 0 || count_times[i] - count_times[i - 1] >= COUNT_QUIET_NS)) begin
          due = i + 1;
        end
      end
      if (slverr !== 1'b0 || rdata > ended || rdata < due) begin
        fail($sformatf("BLOCK_COUNT read %0d (apb_slverr %b) with %0d blocks reported and %0d due", rdata, slverr,
                       ended, due));
      end
    end
    count_watch_running = 1'b0;
  endtask

  task automatic start_count_watch();
    count_watch = 1'b1;
    fork
      watch_block_count();
    join_none
  endtask

  task automatic stop_count_watch();
    count_watch = 1'b0;
    wait (!count_watch_running);
  endtask

  // resets

  task automatic pulse_rst_n(int edges);
    rst_n = 1'b0;
    repeat (edges) begin
      @(posedge clk);
    end
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(int edges);
    presetn = 1'b0;
    repeat (edges) begin
      @(posedge pclk);
    end
    #3.0;
    presetn = 1'b1;
  endtask

  task automatic wait_clk_reset_end();
    while (clk_in_reset || rst_n !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_pclk_reset_end();
    while (pclk_in_reset || presetn !== 1'b1) begin
      @(posedge pclk);
    end
  endtask

  task automatic power_up(bit minimum);
    int clk_edges;
    int pclk_edges;
    rst_n = 1'b0;
    presetn = 1'b0;
    res_valid = 1'b0;
    res_first = 1'b0;
    res_data = '0;
    res_hdr = '0;
    ctx_valid = 1'b0;
    ctx_data = '0;
    ctx_last = 1'b0;
    lvl_ready = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clk_edges = minimum ? 4 : 8 + rng.range(0, 8);
    pclk_edges = minimum ? 4 : 5 + rng.range(0, 3);
    drive_rng = new(seed * 31 + 7);
    apb_rng = new(seed * 17 + 3);
    drivers_on = 1'b1;
    fork
      begin
        repeat (clk_edges) begin
          @(posedge clk);
        end
        #(0.3 * period_ns + 0.5 * period_ns * rng.range(0, 20));
        rst_n = 1'b1;
      end
      begin
        repeat (pclk_edges) begin
          @(posedge pclk);
        end
        #3.0;
        presetn = 1'b1;
      end
    join
    wait_clk_reset_end();
    wait_pclk_reset_end();
    cfg_core = CONFIG_DEFAULT;
    cfg_regs = CONFIG_DEFAULT;
    cfg_settled = 1'b1;
    wait_config_arrival();
  endtask

  // Both resets fall together a few cycles after power-up, each held for its minimum, with a
  // 4x4 block shown from the edge at which rst_n takes effect. The block must wait for the
  // registers' reset values, whatever state the pclk domain powered up in.
  task automatic power_up_together();
    rst_n = 1'b1;
    presetn = 1'b1;
    res_valid = 1'b0;
    res_first = 1'b0;
    res_data = '0;
    res_hdr = '0;
    ctx_valid = 1'b0;
    ctx_data = '0;
    ctx_last = 1'b0;
    lvl_ready = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_rng = new(seed * 31 + 7);
    apb_rng = new(seed * 17 + 3);
    drivers_on = 1'b1;
    cfg_core = CONFIG_DEFAULT;
    cfg_regs = CONFIG_DEFAULT;
    cfg_settled = 1'b1;
    wait_clk(3);
    #(0.3 * period_ns);
    fork
      pulse_rst_n(4);
      pulse_presetn(4);
      begin
        wait_clk(3);
        #(0.3 * period_ns);
        queue_block(make_block(4, 4, 36, lambda_for_qp(36), 1'b0, STYLE_SCREEN));
      end
    join
    wait_clk_reset_end();
    wait_pclk_reset_end();
  endtask

  // model checks against worked cases

  task automatic model_self_test();
    rc_block block;
    rc_result result;
    int equiprobable [CONTEXTS];
    int rate;
    longint scaled;
    int order_x [$];
    int order_y [$];
    int max_bins;

    foreach (equiprobable[i]) begin
      equiprobable[i] = 16384;
    end

    for (int r = 0; r <= 1024; r += 73) begin
      if (floor_magnitude(r, 4) != r) begin
        fail($sformatf("model: QP 4 floor of %0d is %0d", r, floor_magnitude(r, 4)));
      end
    end
    if (floor_magnitude(14, 28) != 0 || distortion(14, 0, 28) != 196 || distortion(14, 1, 28) != 4) begin
      fail("model: QP 28 sample 14 does not give a = 0, D0 = 196, D1 = 4");
    end
    if (reconstruct(1639, 0) != 1024 || floor_magnitude(1024, 0) != 1638) begin
      fail("model: QP 0 range");
    end

    if (probability_cost(16384) != 32 || probability_cost(32767) != 1 || probability_cost(1) != 480) begin
      fail("model: bin cost at p = 16384, 32767 or 1");
    end
    if (context_bin_cost(0, 1'b1) != 480 || context_bin_cost(0, 1'b0) != 1 || context_bin_cost(32767, 1'b0) != 480) begin
      fail("model: state 0 is not read as 1");
    end
    if (probability_cost(24576) != 32 * 1 - 19 || probability_cost(3) != 32 * 14 - 19 || probability_cost(5000) != 32 * 3 - 9) begin
      fail("model: bin cost fraction");
    end

    if (remap_magnitude(3, 3, 0) != 1 || remap_magnitude(1, 0, -3) != 2 || remap_magnitude(5, 3, 2) != 5
        || remap_magnitude(2, 0, 0) != 2 || remap_magnitude(4, -4, 1) != 1) begin
      fail("model: TS remap");
    end

    if (bypass_bins(0) != 2 || bypass_bins(9) != 6 || bypass_bins(10) != 8 || bypass_bins(13) != 8
        || bypass_bins(14) != 10 || bypass_bins(21) != 10 || bypass_bins(22) != 12) begin
      fail("model: remainder bin counts for e = 0, 9, 10, 13, 14, 21, 22");
    end
    max_bins = 0;
    for (int m = 4; m <= 2 * 1640; m++) begin
      if (bypass_bins((m - 4) >> 1) > max_bins) begin
        max_bins = bypass_bins((m - 4) >> 1);
      end
    end
    if (max_bins != 24) begin
      fail($sformatf("model: largest remainder takes %0d bypass bins", max_bins));
    end

    if (sign_context(0, 0) != 0 || sign_context(1, -1) != 0 || sign_context(-2, 3) != 0 || sign_context(1, 0) != 1
        || sign_context(0, 1) != 1 || sign_context(2, 5) != 1 || sign_context(-1, 0) != 2 || sign_context(0, -1) != 2
        || sign_context(-1, -1) != 2 || sign_context(-3, -1) != 2) begin
      fail("model: sign context table");
    end

    if (scaled_context_cost(32, 16) != 1 || scaled_bypass_cost(3, 16) != 3 || scaled_context_cost(480, LAMBDA_MAX) != 983039
        || scaled_bypass_cost(24, LAMBDA_MAX) != 1572863) begin
      fail("model: lambda scaling");
    end

    // coded value 5 alone takes five context bins and two bypass bins
    price_value(LANE_TS, 5, 0, 0, equiprobable, 16, rate, scaled);
    if (rate != 7 * 32 || scaled != 7) begin
      fail($sformatf("model: rate of 5 is %0d (%0d scaled)", rate, scaled));
    end
    price_value(LANE_TS, 3, 3, 0, equiprobable, 16, rate, scaled);
    if (rate != 3 * 32) begin
      fail($sformatf("model: rate of 3 next to 3 in TS is %0d", rate));
    end
    price_value(LANE_HOR, 3, 3, 0, equiprobable, 16, rate, scaled);
    if (rate != 5 * 32) begin
      fail($sformatf("model: rate of 3 in BDPCM is %0d", rate));
    end
    price_value(LANE_TS, 0, 1, 1, equiprobable, 0, rate, scaled);
    if (rate != 32 || scaled != 0) begin
      fail("model: rate at lambda 0");
    end

    // QP 28 sample 14 takes level 1 at an ordinary lambda and level 0 at a high one
    block = new();
    block.sample[0][0] = 14;
    block.qp = 28;
    block.lambda = 368;
    result = code_block(block, CONFIG_DEFAULT, equiprobable);
    if (result.level[LANE_TS][0][0] != 1 || result.level[LANE_HOR][0][0] != 1 || result.level[LANE_VER][0][0] != 1) begin
      fail("model: QP 28 sample 14 does not choose level 1");
    end
    if (result.dsum[LANE_TS] != 4 || result.rsum[LANE_TS] != 3 * 32 + 15 * 32) begin
      fail($sformatf("model: QP 28 block sums Dsum %0d Rsum %0d", result.dsum[LANE_TS], result.rsum[LANE_TS]));
    end
    block.lambda = 2048;
    result = code_block(block, CONFIG_DEFAULT, equiprobable);
    if (result.level[LANE_TS][0][0] != 0) begin
      fail("model: QP 28 sample 14 at lambda 2048 does not choose level 0");
    end

    // BDPCM differences
    block = new();
    block.qp = 4;
    block.sample[0][0] = 5;
    block.sample[0][1] = 7;
    block.sample[1][0] = -2;
    result = code_block(block, rc_config_t'{lane_en: 3'b111, default: '0}, equiprobable);
    if (result.coded[LANE_HOR][0][1] != result.level[LANE_HOR][0][1] - result.level[LANE_HOR][0][0]
        || result.coded[LANE_VER][1][0] != result.level[LANE_VER][1][0] - result.level[LANE_VER][0][0]
        || result.coded[LANE_TS][0][1] != result.level[LANE_TS][0][1]) begin
      fail("model: coded values");
    end

    // winner rules
    result = code_block(block, rc_config_t'{lane_en: 3'b000, default: '0}, equiprobable);
    if (!result.enabled[LANE_TS] || result.enabled[LANE_HOR] || result.winner != LANE_TS || result.rsum[LANE_HOR] != 0) begin
      fail("model: no lane enabled");
    end
    result = code_block(block, rc_config_t'{lane_en: 3'b001, forced: 2'd3, default: '0}, equiprobable);
    if (!result.enabled[LANE_VER] || result.winner != LANE_VER) begin
      fail("model: forced lane");
    end

    // level order
    level_order(8, 8, 8, order_x, order_y);
    if (order_x[1] != 0 || order_y[1] != 1 || order_x[8] != 1 || order_y[8] != 0) begin
      fail("model: 8x8 order");
    end
    level_order(32, 32, 8, order_x, order_y);
    if (order_x[255] != 31 || order_y[255] != 7 || order_x[256] != 0 || order_y[256] != 8) begin
      fail("model: 32x32 order");
    end
    level_order(4, 16, 8, order_x, order_y);
    if (order_x.size() != 64 || order_x[5] != 1 || order_y[5] != 1 || order_x[4] != 0 || order_y[4] != 1) begin
      fail("model: 4x16 order");
    end
    level_order(16, 4, 8, order_x, order_y);
    if (order_x[5] != 1 || order_y[5] != 1 || order_x[4] != 1 || order_y[4] != 0) begin
      fail("model: 16x4 order");
    end
    level_order(8, 32, 8, order_x, order_y);
    if (order_x[8] != 0 || order_y[8] != 1 || order_x[7] != 7 || order_y[7] != 0) begin
      fail("model: 8x32 order");
    end
  endtask

  // tests

  task automatic test_workload();
    int blocks;
    int lambda;
    int style;
    longint total;
    longint interval;
    int qp;
    rc_block block;
    blocks = 34;
    res_gap_percent = 0;
    ctx_gap_percent = 0;
    lvl_stall_percent = 0;
    first_cost_cycles.delete();
    start_count_watch();
    for (int i = 0; i < blocks; i++) begin
      qp = rng.range(22, 37);
      lambda = lambda_for_qp(qp) + rng.range(-8, 8);
      style = STYLE_MIXED;
      if (rng.chance(75)) begin
        style = STYLE_SCREEN;
      end
      block = make_block(32, 32, qp, lambda, i % 8 == 0, style);
      if (block.new_ctx) begin
        queue_block(block, random_context_set(rng, SET_SKEWED));
      end else begin
        queue_block(block);
      end
    end
    wait_drained();
    stop_count_watch();
    if (first_cost_cycles.size() != blocks) begin
      fail($sformatf("workload: %0d of %0d blocks reported", first_cost_cycles.size(), blocks));
      return;
    end
    total = first_cost_cycles[blocks - 1] - first_cost_cycles[0];
    for (int i = 1; i < blocks; i++) begin
      interval = first_cost_cycles[i] - first_cost_cycles[i - 1];
      if (interval > 32 * 32 / S) begin
        fail($sformatf("workload: block %0d follows block %0d after %0d cycles", i, i - 1, interval));
      end
    end
    $display("FIGURE samples_per_cycle %0d", S);
    if (total % (blocks - 1) == 0) begin
      $display("FIGURE block_interval_cycles %0d", total / (blocks - 1));
    end else begin
      $display("FIGURE block_interval_cycles %0.2f", real'(total) / (blocks - 1));
    end
    check_block_count();
  endtask

  task automatic queue_random_blocks(int count, int ctx_percent);
    rc_block block;
    for (int i = 0; i < count; i++) begin
      block = random_size_block(rng.chance(ctx_percent));
      queue_block(block);
    end
  endtask

  task automatic queue_review_sizes(int style);
    int widths [7] = '{4, 4, 4, 16, 32, 8, 32};
    int heights [7] = '{4, 16, 32, 4, 4, 8, 32};
    int qp;
    foreach (widths[i]) begin
      qp = rng.range(4, 40);
      queue_block(make_block(widths[i], heights[i], qp, lambda_for_qp(qp), 1'b0, style));
    end
  endtask

  task automatic test_random();
    int qps [64];
    int lambda;
    int style;
    bit new_ctx;
    int swap;
    int j;
    int qp;
    rc_block block;
    rc_config_t configuration;

    foreach (qps[i]) begin
      qps[i] = i;
    end
    for (int i = 63; i > 0; i--) begin
      j = rng.range(0, i);
      swap = qps[i];
      qps[i] = qps[j];
      qps[j] = swap;
    end

    // every size and every QP
    for (int i = 0; i < 64; i++) begin
      qp = qps[i];
      lambda = random_lambda(qp);
      new_ctx = rng.chance(20);
      style = rng.range(0, STYLES - 1);
      block = make_block(4 << (i % 4), 4 << ((i / 4) % 4), qp, lambda, new_ctx, style);
      queue_block(block);
    end
    wait_drained();

    // short-stripe sizes back to back in each BDPCM lane
    configuration = CONFIG_DEFAULT;
    configuration.forced = 2'd2;
    set_config(configuration);
    queue_review_sizes(STYLE_SMALL);
    queue_review_sizes(STYLE_MIXED);
    wait_drained();
    configuration.forced = 2'd3;
    set_config(configuration);
    queue_review_sizes(STYLE_SMALL);
    queue_review_sizes(STYLE_MIXED);
    wait_drained();
    set_config(CONFIG_DEFAULT);

    // QP 28 sample 14
    block = make_block(4, 4, 28, 368, 1'b0, STYLE_ZERO);
    foreach (block.sample[y, x]) begin
      block.sample[y][x] = 0;
    end
    block.sample[0][0] = 14;
    block.sample[2][3] = 14;
    queue_block(block);
    wait_drained();

    // random configurations
    for (int batch = 0; batch < 3; batch++) begin
      set_config(random_config());
      queue_random_blocks(10, 20);
      wait_drained();
    end
    set_config(CONFIG_DEFAULT);
    queue_random_blocks(6, 30);
    wait_drained();
    check_block_count();
  endtask

  // lambda below 1024, so that each of its bits steers some decisions
  function automatic rc_block small_lambda_block(int width, int height);
    return make_block(width, height, rng.range(10, 40), rng.range(0, 1023), 1'b0, STYLE_MIXED);
  endfunction

  task automatic test_stalls();
    rc_block block;
    int cut_items;
    int stray_items;
    int complete_before;

    res_gap_percent = 30;
    ctx_gap_percent = 50;
    lvl_stall_percent = 8;
    lvl_stall_max = 40;
    cut_items = 0;
    stray_items = 0;
    for (int i = 0; i < 70; i++) begin
      if (rng.chance(10)) begin
        block = random_size_block(1'b0);
        if (block.beats() > 1) begin
          queue_cut_block(block, rng.range(1, block.beats() - 1));
          cut_items++;
        end
      end
      queue_block(random_size_block(rng.chance(25)));
      if (rng.chance(8)) begin
        queue_stray_beat();
        stray_items++;
      end
      if (i == 35) begin
        wait_drained();
        res_gap_percent = 5;
        ctx_gap_percent = 80;
        lvl_stall_percent = 2;
        lvl_stall_max = 300;
      end
    end
    wait_drained(60000);

    // a long stop on the level port must back up to res_ready and lose nothing
    res_gap_percent = 0;
    lvl_stall_percent = 0;
    lvl_stall_left = 1500;
    complete_before = blocks_complete;
    for (int i = 0; i < 8; i++) begin
      queue_block(make_block(32, 32, 30, lambda_for_qp(30), 1'b0, STYLE_MIXED));
    end
    wait_clk(1400);
    if (blocks_complete - complete_before >= 8) begin
      fail("stalls: all eight blocks entered while the level port was stopped");
    end
    if (res_items.size() == 0) begin
      fail("stalls: res_ready never fell while the level port was stopped");
    end
    wait_drained();

    // An 8x16 block's first word meets a busy level buffer just as its bank is read out. The
    // hold then leaves the first beat of the block after next waiting at the residual input.
    res_gap_percent = 0;
    lvl_stall_percent = 60;
    lvl_stall_max = 20;
    for (int i = 0; i < 60; i++) begin
      queue_block(small_lambda_block(8, 16));
      queue_block(small_lambda_block(4 << rng.range(0, 1), 4 << rng.range(0, 2)));
    end
    wait_drained();
    lvl_stall_percent = 0;
    if (blocks_cut != cut_items) begin
      fail($sformatf("stalls: %0d blocks cut short, %0d sent", blocks_cut, cut_items));
    end
    if (beats_discarded != stray_items) begin
      fail($sformatf("stalls: %0d stray beats seen, %0d sent", beats_discarded, stray_items));
    end
    $display("stalls: %0d blocks coded, %0d cut short, %0d stray beats", blocks_leveled, blocks_cut, beats_discarded);
    check_block_count();
  endtask

  function automatic rc_block random_block_with(int lambda, int ctx_percent);
    int qp;
    int width;
    int height;
    bit new_ctx;
    int style;
    qp = rng.range(0, 63);
    width = rng.pick_side();
    height = rng.pick_side();
    new_ctx = rng.chance(ctx_percent);
    style = rng.range(0, STYLES - 1);
    return make_block(width, height, qp, lambda, new_ctx, style);
  endfunction

  function automatic rc_block small_random_block(int width, int height);
    int qp;
    int lambda;
    qp = rng.range(0, 63);
    lambda = rng.range(0, 4000);
    return make_block(width, height, qp, lambda, 1'b0, STYLE_MIXED);
  endfunction

  task automatic test_lambda();
    rc_config_t configuration;
    int lambdas [2] = '{0, LAMBDA_MAX};
    int qp;
    foreach (lambdas[k]) begin
      queue_block_with_set(make_block(8, 8, 20, lambdas[k], 1'b1, STYLE_MIXED), SET_EXTREME);
      for (int i = 0; i < 10; i++) begin
        queue_block(random_block_with(lambdas[k], 20));
      end
      queue_block(make_block(32, 32, 0, lambdas[k], 1'b0, STYLE_EXTREME));
      queue_block(make_block(32, 32, 63, lambdas[k], 1'b0, STYLE_FULL));
      wait_drained();
    end
    foreach (lambdas[k]) begin
      configuration = CONFIG_DEFAULT;
      configuration.lambda_override = 1'b1;
      configuration.lambda = 20'(lambdas[k]);
      set_config(configuration);
      for (int i = 0; i < 6; i++) begin
        queue_block(random_block_with(rng.range(1, LAMBDA_MAX - 1), 30));
      end
      wait_drained();
    end
    set_config(CONFIG_DEFAULT);
    queue_bypass_step_blocks();
    queue_transposed_twins();
    check_block_count();
  endtask

  // A vertical-lane sample on line 2 whose coded value crosses into a bypass class, at a
  // lambda where the rounded cost of that step differs from the next class's by one. Each
  // row is qp, lambda, sample above and sample, and the sample above takes its rounded-down
  // level in the first six and its rounded-up level in the last six. The costs rest on
  // equiprobable states, so the first block brings a set of them. The rows are written by
  // scripts/bypass_step_cases.py.
  task automatic queue_bypass_step_blocks();
    int cases [12][4] = '{
      '{8, 9, 29, 4}, '{12, 7, 24, 4}, '{13, 9, -29, -7},
      '{15, 17, -65, 20}, '{33, 4173, 42, 247}, '{13, 52, 6, -39},
      '{14, 50, -28, -4}, '{22, 258, 87, 27}, '{34, 3075, -402, -173},
      '{14, 43, 18, 69}, '{29, 1721, 317, 606}, '{14, 134, 22, -3}};
    rc_context_set equiprobable;
    rc_block block;
    equiprobable = new();
    foreach (cases[i]) begin
      block = make_block(4, 4, cases[i][0], cases[i][1], i == 0, STYLE_ZERO);
      foreach (block.sample[y, x]) begin
        block.sample[y][x] = 0;
      end
      block.sample[1][0] = cases[i][2];
      block.sample[2][0] = cases[i][3];
      queue_block(block, equiprobable);
    end
    wait_drained();
  endtask

  // Blocks equal to their transpose give the two BDPCM lanes the same Jsum. With TS off the
  // tie goes to the horizontal lane, so the vertical lane's Jsum is checked to the unit. The
  // lambdas put bit 2 in the scaled cost of an equiprobable bin.
  task automatic queue_transposed_twins();
    rc_config_t configuration;
    rc_context_set equiprobable;
    rc_block block;
    int side;
    equiprobable = new();
    configuration = CONFIG_DEFAULT;
    configuration.lane_en = 3'b110;
    set_config(configuration);
    for (int i = 0; i < 6; i++) begin
      side = (i % 2 == 0) ? 4 : 8;
      block = make_block(side, side, 8 + i, 60 + 11 * i, i == 0, STYLE_SMALL);
      for (int y = 0; y < side; y++) begin
        for (int x = 0; x < y; x++) begin
          block.sample[y][x] = block.sample[x][y];
        end
      end
      queue_block(block, equiprobable);
    end
    wait_drained();
    set_config(CONFIG_DEFAULT);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC, 12'h006, 12'h00D};
    rc_config_t configuration;

    // reset values
    check_registers_hold(CONFIG_DEFAULT);
    check_register(ADDR_STATUS, 32'h1, 1'b0);
    check_register(ADDR_BLOCK_COUNT, 32'h0, 1'b0);

    // readback with unused bits
    hold_new_blocks();
    cfg_settled = 1'b0;
    for (int i = 0; i < 6; i++) begin
      value = (i == 0) ? 32'hFFFF_FFFF : 32'(rng.next());
      apb_write_register(ADDR_LANE_CTRL, value, 1'b0);
      check_register(ADDR_LANE_CTRL, value & 32'h0000_0037, 1'b0);
      value = (i == 0) ? 32'hFFFF_FFFF : 32'(rng.next());
      apb_write_register(ADDR_QP_OVERRIDE, value, 1'b0);
      check_register(ADDR_QP_OVERRIDE, value & 32'h8000_003F, 1'b0);
      value = (i == 0) ? 32'hFFFF_FFFF : 32'(rng.next());
      apb_write_register(ADDR_LAMBDA_OVERRIDE, value, 1'b0);
      check_register(ADDR_LAMBDA_OVERRIDE, value & 32'h800F_FFFF, 1'b0);
    end

    // unmapped and read-only addresses
    configuration = random_config();
    apb_write_register(ADDR_LANE_CTRL, lane_ctrl_word(configuration), 1'b0);
    apb_write_register(ADDR_QP_OVERRIDE, qp_override_word(configuration), 1'b0);
    apb_write_register(ADDR_LAMBDA_OVERRIDE, lambda_override_word(configuration), 1'b0);
    cfg_regs = configuration;
    for (int i = 0; i < 6; i++) begin
      check_register(unmapped[i], 32'h0, 1'b1);
      apb_write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_write_register(ADDR_ID, 32'h0, 1'b1);
    apb_write_register(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write_register(ADDR_BLOCK_COUNT, 32'h1234_5678, 1'b1);
    check_registers_hold(configuration);
    wait_config_arrival();
    check_register(ADDR_STATUS, 32'h1, 1'b0);
    check_register(ADDR_BLOCK_COUNT, 32'h0, 1'b0);
    cfg_core = configuration;
    cfg_settled = 1'b1;
    release_new_blocks();
    queue_random_blocks(3, 0);
    wait_drained();

    // lane enables without a forced winner
    for (int enables = 0; enables < 8; enables++) begin
      configuration = CONFIG_DEFAULT;
      configuration.lane_en = 3'(enables);
      set_config(configuration);
      queue_random_blocks(3, 10);
      wait_drained();
    end

    // forced winner, with its lane enabled or not
    for (int forced = 1; forced <= 3; forced++) begin
      configuration = CONFIG_DEFAULT;
      configuration.forced = 2'(forced);
      configuration.lane_en = 3'b111;
      set_config(configuration);
      queue_random_blocks(2, 0);
      wait_drained();
      configuration.lane_en = ~(3'b001 << (forced - 1)) & 3'b111;
      set_config(configuration);
      queue_random_blocks(2, 0);
      wait_drained();
      configuration.lane_en = 3'b000;
      set_config(configuration);
      queue_random_blocks(2, 0);
      wait_drained();
    end
    set_config(CONFIG_DEFAULT);

    // overrides that land in the middle of a slow block
    for (int step = 0; step < 3; step++) begin
      configuration = cfg_core;
      case (step)
        0: begin
          configuration.qp_override = 1'b1;
          configuration.qp = 6'd40;
        end
        1: begin
          configuration.lambda_override = 1'b1;
          configuration.lambda = 20'd300000;
        end
        default: begin
          configuration.qp_override = 1'b0;
          configuration.lane_en = 3'b010;
        end
      endcase
      res_gap_percent = 80;
      queue_block(make_block(32, 32, 10, 50, 1'b0, STYLE_MIXED));
      wait_item_started();
      hold_new_blocks();
      queue_block(make_block(32, 32, 10, 50, 1'b0, STYLE_MIXED));
      cfg_settled = 1'b0;
      write_config_registers(configuration);
      wait_config_arrival();
      if (!in_active) begin
        fail("bench: the override arrived after the slow block had ended");
      end
      cfg_core = configuration;
      cfg_settled = 1'b1;
      release_new_blocks();
      res_gap_percent = 0;
      wait_drained();
    end
    set_config(CONFIG_DEFAULT);
    check_register(ADDR_STATUS, 32'h1, 1'b0);
    check_block_count();

    // addresses inside a register word but not on its boundary are not listed either
    for (int i = 6; i < 8; i++) begin
      check_register(unmapped[i], 32'h0, 1'b1);
      apb_write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_registers_hold(CONFIG_DEFAULT);
  endtask

  task automatic start_traffic(int count);
    for (int i = 0; i < count; i++) begin
      queue_block(random_size_block(rng.chance(15)));
    end
  endtask

  // a block partly sent on the level port and another partly received
  function automatic bit mid_traffic(int leveled);
    if (blocks_leveled < leveled || expect_lvl.size() == 0 || !in_active) begin
      return 1'b0;
    end
    return expect_lvl[0].level_beats > 0;
  endfunction

  task automatic test_resets();
    rc_config_t configuration;
    logic [31:0] rdata;
    logic slverr;
    int leveled;
    int waited;

    // rst_n alone with a QP override and TS disabled, while blocks are in flight on every port
    configuration = CONFIG_DEFAULT;
    configuration.lane_en = 3'b110;
    configuration.qp_override = 1'b1;
    configuration.qp = 6'd30;
    set_config(configuration);
    lvl_stall_percent = 10;
    lvl_stall_max = 20;
    res_gap_percent = 20;
    queue_block(make_block(8, 8, 12, 400, 1'b1, STYLE_SMALL));
    start_traffic(14);
    leveled = blocks_leveled;
    waited = 0;
    while (!mid_traffic(leveled + 3)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("bench: traffic never reached the state for the rst_n case");
        break;
      end
    end
    // the next block is shown with valid held through the reset and from the first cycle after it
    res_gap_percent = 0;
    #(0.3 * period_ns);
    rst_n = 1'b0;
    #100.0;
    check_register(ADDR_STATUS, 32'h2, 1'b0);
    check_register(ADDR_BLOCK_COUNT, 32'h0, 1'b1);
    check_register(ADDR_ID, ID_VALUE, 1'b0);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_drained();
    check_registers_hold(configuration);
    check_register(ADDR_STATUS, 32'h1, 1'b0);
    check_block_count();
    lvl_stall_percent = 0;
    res_gap_percent = 0;

    // presetn alone: the core keeps its configuration until the reset values arrive
    configuration = CONFIG_DEFAULT;
    configuration.forced = 2'd3;
    configuration.qp_override = 1'b1;
    configuration.qp = 6'd20;
    set_config(configuration);
    res_gap_percent = 30;
    start_traffic(12);
    leveled = blocks_leveled;
    waited = 0;
    while (blocks_leveled < leveled + 2 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;

    // an access attempted in the reset must not complete
    repeat (5) begin
      @(posedge pclk);
    end
    apb_drive(1'b1, 1'b0, 1'b0, ADDR_LANE_CTRL, 32'd0);
    @(posedge pclk);
    apb_drive(1'b1, 1'b1, 1'b0, ADDR_LANE_CTRL, 32'd0);
    repeat (3) begin
      @(posedge pclk);
    end
    apb_drive(1'b0, 1'b0, 1'b0, ADDR_LANE_CTRL, 32'd0);
    repeat (2) begin
      @(posedge pclk);
    end
    hold_new_blocks();
    cfg_settled = 1'b0;
    @(posedge pclk);
    #3.0;
    presetn = 1'b1;

    // the setup phase starts in the first cycle after the reset has ended
    repeat (4) begin
      @(posedge pclk);
    end
    apb_access(1'b0, ADDR_LANE_CTRL, 32'd0, rdata, slverr, 1'b0, 1'b1);
    if (rdata !== 32'h7 || slverr !== 1'b0) begin
      fail($sformatf("first access after presetn: LANE_CTRL %08x apb_slverr %b", rdata, slverr));
    end
    check_registers_hold(CONFIG_DEFAULT);
    cfg_regs = CONFIG_DEFAULT;
    wait_config_arrival();
    cfg_core = CONFIG_DEFAULT;
    cfg_settled = 1'b1;
    release_new_blocks();
    start_traffic(6);
    wait_drained();
    res_gap_percent = 0;
    check_block_count();

    // rst_n inside presetn: the core waits for the registers too
    configuration = CONFIG_DEFAULT;
    configuration.lane_en = 3'b001;
    configuration.lambda_override = 1'b1;
    configuration.lambda = 20'd5000;
    set_config(configuration);
    start_traffic(6);
    wait_clk(60);
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    wait_clk(60);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_clk(8);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    cfg_core = CONFIG_DEFAULT;
    cfg_regs = CONFIG_DEFAULT;
    #200.0;
    presetn = 1'b1;
    start_traffic(4);
    wait_drained();
    check_registers_hold(CONFIG_DEFAULT);
    check_block_count();
  endtask

  task automatic test_minreset();
    rc_config_t configuration;
    rc_config_t expected;
    int kind;
    int width;
    int height;
    int iterations;
    real offset_ns;

    iterations = 60;
    for (int i = 0; i < iterations; i++) begin
      kind = (i + seed) % 3;
      offset_ns = i + 0.5;

      // a slow block in flight, valid held across the reset
      res_gap_percent = 60;
      queue_block(small_random_block(32, 16));
      wait_item_started();
      hold_new_blocks();
      cfg_settled = 1'b0;

      // one register write starts a transfer, and the reset lands offset_ns after it
      configuration = cfg_regs;
      case (i % 3)
        0: configuration.lane_en = cfg_regs.lane_en ^ 3'(rng.range(1, 7));
        1: begin
          configuration.qp_override = !configuration.qp_override;
          configuration.qp = 6'(rng.range(0, 63));
        end
        default: configuration.forced = cfg_regs.forced ^ 2'(rng.range(1, 3));
      endcase
      write_config_registers(configuration);
      #(offset_ns);
      case (kind)
        0: pulse_rst_n(4);
        1: pulse_presetn(4);
        default: begin
          fork
            pulse_rst_n(4);
            pulse_presetn(4);
          join
        end
      endcase
      expected = (kind == 0) ? configuration : CONFIG_DEFAULT;
      cfg_regs = expected;
      wait_clk_reset_end();
      wait_pclk_reset_end();
      wait_config_arrival();
      cfg_core = expected;
      cfg_settled = 1'b1;
      res_gap_percent = 0;
      release_new_blocks();
      width = 4 << rng.range(0, 1);
      height = 4 << rng.range(0, 1);
      queue_block(small_random_block(width, height));
    end
    wait_drained();
    check_registers_hold(cfg_regs);
    check_block_count();
  endtask

  // the first block, taken within 8 pclk cycles after presetn, the later reset, ends; then the
  // minimum-reset sequence
  task automatic test_powerup();
    while (res_ready !== 1'b1 && $realtime < regs_reset_end_ns + 80.0 + period_ns) begin
      @(posedge clk);
    end
    if (res_ready !== 1'b1) begin
      fail("powerup: res_ready still low 8 pclk cycles after the resets ended");
    end
    wait_drained();
    if (blocks_leveled != 1) begin
      fail($sformatf("powerup: %0d blocks coded where one was sent", blocks_leveled));
    end
    wait_config_arrival();
    check_registers_hold(CONFIG_DEFAULT);
    check_block_count();
    test_minreset();
  endtask

  task automatic test_contexts();
    rc_context_set set;
    rc_context_set wrong;
    rc_block block;
    int tag;
    int seen;
    int taken;
    int broken;
    int lambda;
    int held_widths [6] = '{8, 16, 8, 32, 16, 4};
    int held_heights [6] = '{16, 8, 32, 8, 16, 32};

    // one set serves later blocks, across lambda changes
    queue_block_with_set(make_block(8, 8, 22, 300, 1'b1, STYLE_SCREEN), SET_SKEWED);
    queue_block(make_block(16, 8, 22, 300, 1'b0, STYLE_SCREEN));
    queue_block(make_block(8, 16, 22, 900, 1'b0, STYLE_SCREEN));
    queue_block(make_block(4, 4, 30, 900, 1'b0, STYLE_SMALL));
    queue_block(make_block(32, 32, 30, 12000, 1'b0, STYLE_SCREEN));
    wait_drained();

    // two blocks asking for sets back to back, then a block that reuses the second
    queue_block_with_set(make_block(16, 16, 26, 500, 1'b1, STYLE_SCREEN), SET_UNIFORM);
    queue_block_with_set(make_block(4, 8, 26, 500, 1'b1, STYLE_SCREEN), SET_EXTREME);
    queue_block(make_block(8, 4, 26, 500, 1'b0, STYLE_SCREEN));
    wait_drained();

    // broken sets ahead of the right one are discarded whole, and a word with index 0 starts a new set
    taken = ctx_sets_taken;
    broken = ctx_sets_broken;
    block = make_block(16, 16, 27, 700, 1'b1, STYLE_SCREEN);
    tag = block.tag;
    queue_block_only(block);
    set = random_context_set(rng, SET_SKEWED);
    queue_context_words(tag, set, 9, 14);
    for (int i = 0; i <= 14; i++) begin
      if (i != 3) begin
        ctx_words.push_back({32'(last_item_id()), 1'(i == 14), context_word(tag, i, set.p1[i])});
      end
    end
    for (int i = 0; i <= 14; i++) begin
      ctx_words.push_back({32'(last_item_id()), 1'(i == 5), context_word(tag, i, set.p1[i])});
    end
    for (int i = 0; i <= 14; i++) begin
      ctx_words.push_back({32'(last_item_id()), 1'b0, context_word(tag, i, set.p1[i])});
    end
    queue_context_words(tag ^ 8'h5A, set);
    queue_context_words(tag, set, 0, 6);

    // the right set follows with its reserved bits set, which are ignored
    set = random_context_set(rng, SET_EXTREME);
    for (int i = 0; i <= 14; i++) begin
      ctx_words.push_back({32'(last_item_id()), 1'(i == 14), context_word(tag, i, set.p1[i]) | 32'h00F0_8000});
    end
    wait_drained();
    if (ctx_sets_taken != taken + 1 || ctx_sets_broken != broken + 5) begin
      fail($sformatf("bench: %0d sets taken and %0d broken where 1 and 5 were sent", ctx_sets_taken - taken,
                     ctx_sets_broken - broken));
    end

    // a set cut by rst_n, then the block again with a stale tail and a wrong-tag set ahead of its new set
    block = make_block(16, 16, 24, 600, 1'b1, STYLE_SCREEN);
    tag = block.tag;
    set = random_context_set(rng, SET_SKEWED);
    ctx_gap_percent = 85;
    seen = ctx_words_seen;
    queue_block(block, set);
    while (ctx_words_seen < seen + 7) begin
      @(posedge clk);
    end
    #(0.3 * period_ns);
    pulse_rst_n(6);
    wait_clk_reset_end();
    ctx_gap_percent = 0;
    taken = ctx_sets_taken;
    queue_block_only(block);
    queue_context_words(tag, set, 7, 14);
    wrong = random_context_set(rng, SET_EXTREME);
    queue_context_words(tag ^ 8'h0F, wrong);
    set = random_context_set(rng, SET_UNIFORM);
    queue_context_words(tag, set);
    queue_block(make_block(8, 8, 24, 600, 1'b0, STYLE_SCREEN));
    wait_drained();
    if (ctx_sets_taken != taken + 1) begin
      fail("bench: the resent set was not the one taken");
    end

    // after rst_n the states are equiprobable again
    #(0.3 * period_ns);
    pulse_rst_n(5);
    wait_clk_reset_end();
    queue_block(make_block(16, 16, 24, 600, 1'b0, STYLE_SCREEN));
    queue_block(make_block(4, 32, 24, 2000, 1'b0, STYLE_SCREEN));
    wait_drained();
    check_block_count();

    // A stopped level port holds the pipeline while a 4x4 block waits with its table ready. The
    // next block changes lambda, so its table is built in the hold, and the set of the block
    // after it must be asked for as soon as that block has its bank.
    foreach (held_widths[k]) begin
      lambda = 100 + 37 * k;
      lvl_stall_left = 250 + 20 * k;
      queue_block(make_block(16, 16, 26, lambda, 1'b0, STYLE_SCREEN));
      queue_block(make_block(16, 16, 26, lambda, 1'b0, STYLE_SCREEN));
      queue_block(make_block(held_widths[k], held_heights[k], 26, lambda, 1'b0, STYLE_SCREEN));
      queue_block(make_block(4, 4, 26, lambda, 1'b0, STYLE_SCREEN));
      queue_block(make_block(8, 8, 26, lambda + 1, 1'b0, STYLE_SCREEN));
      queue_block_with_set(make_block(8, 8, 26, lambda + 1, 1'b1, STYLE_SCREEN), SET_SKEWED);
      wait_drained();
    end
    check_block_count();
  endtask

  // The level port stops, and the last block's first beat is taken while both banks still hold
  // blocks, so it waits at the residual input. The configuration changes while it waits. The
  // block must be coded with the word in force when its first beat was taken, and the block
  // queued behind it with the new one.
  task automatic test_parked();
    rc_config_t old_config;
    rc_config_t new_config;
    int widths [$];
    int heights [$];
    int parked_id;

    res_gap_percent = 0;
    lvl_stall_percent = 0;
    old_config = CONFIG_DEFAULT;
    old_config.lane_en = 3'b001;
    old_config.qp_override = 1'b1;
    old_config.qp = 6'd20;
    set_config(old_config);

    // sizes that leave the last first beat waiting, by level
    if (S == 8) begin
      widths = '{8, 8, 16, 8, 4, 16};
      heights = '{4, 8, 16, 4, 4, 8};
    end else begin
      widths = '{4, 8, 8, 32, 16};
      heights = '{8, 8, 16, 4, 4};
    end
    lvl_stall_left = 1000000;
    wait_clk(2);
    foreach (widths[i]) begin
      queue_block(make_block(widths[i], heights[i], 20, 600, 1'b0, STYLE_SCREEN));
    end
    parked_id = last_item.id;
    wait_item_started();
    wait_clk(600);
    check_parked(parked_id, "before the registers were written");

    new_config = CONFIG_DEFAULT;
    new_config.lane_en = 3'b110;
    new_config.forced = 2'd2;
    new_config.qp_override = 1'b1;
    new_config.qp = 6'd45;
    new_config.lambda_override = 1'b1;
    new_config.lambda = 20'd90000;
    set_config(new_config);
    check_parked(parked_id, "once the new word had arrived");
    queue_block(make_block(8, 8, 20, 600, 1'b0, STYLE_SCREEN));
    lvl_stall_left = 0;
    wait_drained();
    set_config(CONFIG_DEFAULT);
  endtask

  // only the first beat of the item was taken, and res_ready stays low
  function automatic void check_parked(int id, string when);
    if (!(res_busy && res_item.id == id && res_beat == 1) || res_ready !== 1'b0 || lvl_valid !== 1'b1) begin
      fail($sformatf("bench: the last block's first beat was not waiting %s (%s taken, res_ready %b, lvl_valid %b)", when,
                     res_busy && res_item.id == id ? $sformatf("%0d of its beats", res_beat) : "all of its beats",
                     res_ready, lvl_valid));
    end
  endfunction

  // One block asks for a set, and no other traffic runs. The coder keeps ctx_valid low and offers
  // the set only once ctx_ready has stayed high for a number of cycles.
  task automatic test_set_wait();
    localparam int STEADY_CYCLES = 12;
    rc_block block;
    rc_context_set set;
    int steady;
    int waited;

    res_gap_percent = 0;
    ctx_gap_percent = 0;
    lvl_stall_percent = 0;
    block = make_block(4, 4, 30, lambda_for_qp(30), 1'b1, STYLE_SCREEN);
    set = random_context_set(rng, SET_SKEWED);
    queue_block_only(block);
    steady = 0;
    waited = 0;
    while (steady < STEADY_CYCLES && waited < 400) begin
      @(posedge clk);
      waited++;
      steady = (ctx_ready === 1'b1) ? steady + 1 : 0;
    end
    if (steady < STEADY_CYCLES) begin
      fail($sformatf("setwait: ctx_ready was never high for %0d cycles in a row while the block waited", STEADY_CYCLES));
    end
    queue_context_words(block.tag, set);
    wait_drained();
  endtask

  // a run may chain tests (+test=registers,parked): the first starts from power-up, and each
  // later one once the test before it has drained
  string later_tests [$];

  function automatic void split_test_names();
    string names;
    int start;
    names = test_name;
    start = 0;
    later_tests.delete();
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        later_tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = later_tests.pop_front();
  endfunction

  task automatic run_later_tests();
    foreach (later_tests[i]) begin
      wait_drained();
      $display("test %s follows", later_tests[i]);
      case (later_tests[i])
        "parked": test_parked();
        "setwait": test_set_wait();
        default: fail($sformatf("test %s can't follow another", later_tests[i]));
      endcase
    end
  endtask

  task automatic test_mixed();
    int first;
    int pairs;
    longint span;
    int level_beats;
    pairs = 12;
    first = first_cost_cycles.size();
    level_beats = 0;
    start_count_watch();
    for (int i = 0; i < pairs; i++) begin
      queue_block(make_block(32, 32, 30, lambda_for_qp(30), i == 0, STYLE_SCREEN));
      queue_block(make_block(8, 8, 30, lambda_for_qp(30), 1'b0, STYLE_SCREEN));
      level_beats += 136;
    end
    queue_block(make_block(32, 32, 30, lambda_for_qp(30), 1'b0, STYLE_SCREEN));
    wait_drained();
    if (first_cost_cycles.size() - first != 2 * pairs + 1) begin
      fail("mixed: blocks missing");
      return;
    end
    span = first_cost_cycles[first + 2 * pairs] - first_cost_cycles[first];
    $display("mixed: %0d pairs of 32x32 and 8x8 in %0d cycles, %0.1f cycles a pair, against %0d level beats a pair",
             pairs, span, real'(span) / pairs, 136);

    // other mixes
    first = first_cost_cycles.size();
    for (int i = 0; i < 6; i++) begin
      queue_block(make_block(16, 16, 30, lambda_for_qp(30), 1'b0, STYLE_SCREEN));
      queue_block(make_block(4, 32, 30, lambda_for_qp(30), 1'b0, STYLE_SCREEN));
      queue_block(make_block(32, 8, 30, lambda_for_qp(30), 1'b0, STYLE_SCREEN));
      queue_block(make_block(4, 4, 30, lambda_for_qp(30), 1'b0, STYLE_SCREEN));
    end
    wait_drained();
    span = first_cost_cycles[first_cost_cycles.size() - 1] - first_cost_cycles[first];
    $display("mixed: 16x16, 4x32, 32x8 and 4x4 repeated six times, %0d cycles between first and last cost beats, %0d level beats",
             span, 6 * (32 + 16 + 32 + 2));
    stop_count_watch();
    check_block_count();
  endtask

  // run

  initial begin
    real limit_ns;
    errors = 0;
    cycle = 0;
    next_tag = 0;
    block_seq = 0;
    ctx_next_index = -1;
    res_busy = 1'b0;
    res_showing = 1'b0;
    res_hold_first = 1'b0;
    res_gap_percent = 0;
    ctx_gap_percent = 0;
    lvl_stall_percent = 0;
    lvl_stall_max = 1;
    lvl_stall_left = 0;
    ctx_driver_resets = 0;
    ctx_showing = 1'b0;
    clk_low_edges = 0;
    clk_high_edges = 0;
    clk_in_reset = 1'b0;
    clk_checked = 1'b0;
    clk_resets = 0;
    clk_waits_for_pclk = 1'b0;
    presetn_clk_low_edges = 0;
    presetn_clk_high_edges = 0;
    clk_sees_presetn = 1'b0;
    regs_reset_ended = 1'b0;
    regs_reset_end_ns = 0.0;
    core_word_held = 1'b0;
    ctx_after_index13 = 1'b0;
    clk_was_in_reset = 1'b0;
    count_watch = 1'b0;
    count_watch_running = 1'b0;
    pclk_low_edges = 0;
    pclk_high_edges = 0;
    pclk_in_reset = 1'b0;
    pclk_checked = 1'b0;
    cfg_settled = 1'b0;
    drivers_on = 1'b0;
    item_count = 0;
    res_started_id = 0;
    foreach (states[i]) begin
      states[i] = 16384;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed);
    trace_ports = $test$plusargs("trace_ports");
    trace_tables = $test$plusargs("trace_tables");
    $display("test %s, seed %0d, S = %0d", test_name, seed, S);
    split_test_names();

    limit_ns = 200000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    model_self_test();
    if (test_name == "powerup") begin
      power_up_together();
    end else begin
      power_up(test_name == "minreset");
    end
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "parked": test_parked();
      "setwait": test_set_wait();
      "stalls": test_stalls();
      "lambda": test_lambda();
      "registers": test_registers();
      "resets": test_resets();
      "minreset": test_minreset();
      "powerup": test_powerup();
      "contexts": test_contexts();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    run_later_tests();
    finish_table_costs();

    $display("%0d blocks coded, %0d clk cycles, %0d set waits and %0d first cost beats held to the table bound, %0d without one",
             blocks_leveled, cycle, table_waits_checked, table_costs_checked, table_costs_open);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
