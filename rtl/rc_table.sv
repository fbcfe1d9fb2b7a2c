module rc_table #(
  parameter int LOCK_CYCLES = 53
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          hold,

  input  logic                          ctx_valid,
  output logic                          ctx_ready,
  input  logic [31:0]                   ctx_data,
  input  logic                          ctx_last,

  input  logic [1:0]                    bank_start,
  input  rc_pkg::block_meta_t [1:0]     bank_meta,
  input  logic                          block_start,
  input  logic                          block_bank,
  input  logic [1:0]                    half_active,

  output logic [1:0]                    table_ready,
  output logic [1:0]                    table_half,
  output rc_pkg::table_t [1:0]          tables
);

  localparam int NUM_CTX = rc_pkg::NUM_CTX;
  localparam int BYPASS = rc_pkg::MAX_BYPASS_BINS + 1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SET,
    CHECK,
    WAIT_HALF,
    BUILD,
    DONE
  } state_t;

  // context port registers
  logic        word_valid;
  logic        word_ready;
  logic [7:0]  word_tag;
  logic [3:0]  word_index;
  logic [14:0] word_p1;
  logic        word_last;
  logic        word_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      word_valid <= ctx_valid;
      word_ready <= ctx_ready;
    end
  end

  rc_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (ctx_ready | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word_tag <= 8'd0;
      word_index <= 4'd0;
      word_p1 <= 15'd0;
      word_last <= 1'b0;
    end else begin
      word_tag <= ctx_data[31:24];
      word_index <= ctx_data[19:16];
      word_p1 <= ctx_data[14:0];
      word_last <= ctx_last;
    end
  end

  logic word_taken;
  assign word_taken = word_valid & word_ready;

  // preparation of blocks in order
  state_t      state;
  logic        prep_bank;
  logic [1:0]  pending;
  logic [7:0]  work_tag;
  logic [19:0] work_lambda;
  logic        active_half;
  logic [19:0] table_lambda;
  logic        dirty;

  // set collection
  logic       collecting;
  logic [3:0] expect_index;
  logic       set_taken;
  logic       word_in_order;
  logic       shift_set;
  assign word_in_order = collecting & (word_index == expect_index) & (word_tag == work_tag) & (word_last == (word_index == 4'd14));
  assign shift_set = word_taken & (state == WAIT_SET) & (((word_index == 4'd0) & (word_tag == work_tag) & ~word_last) | word_in_order);
  assign set_taken = word_taken & (state == WAIT_SET) & word_in_order & (word_index == 4'd14);

  logic collecting_next;
  logic [3:0] expect_next;

  // a word with index 0 starts a new set, also when it breaks the one before
  always_comb begin
    collecting_next = collecting;
    expect_next = expect_index;
    if (state != WAIT_SET) begin
      collecting_next = 1'b0;
    end else if (word_taken) begin
      if (word_index == 4'd0) begin
        collecting_next = (word_tag == work_tag) & ~word_last;
        expect_next = 4'd1;
      end else if (word_in_order & (word_index != 4'd14)) begin
        expect_next = expect_index + 4'd1;
      end else begin
        collecting_next = 1'b0;
      end
    end
  end

  // ready is low for the cycle after each word taken. The index is known only
  // once the word is registered, so this leaves at most one word in flight when
  // a set closes. ctx_valid reaches this gate ahead of a register.
  logic ready_next;
  assign ready_next = (state == WAIT_SET) & ~set_taken & ~pending[prep_bank] & ~(ctx_valid & ctx_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      collecting <= 1'b0;
      expect_index <= 4'd0;
      ctx_ready <= 1'b0;
    end else begin
      collecting <= collecting_next;
      expect_index <= expect_next;
      ctx_ready <= ready_next;
    end
  end

  // incoming set and context states
  logic [NUM_CTX-2:0][14:0] incoming;
  logic [NUM_CTX-1:0][14:0] states;
  logic                     incoming_clk;
  logic                     states_clk;

  rc_clock_gate u_gate_incoming (
    .clk         (clk),
    .enable      (shift_set | reset),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    if (reset) begin
      incoming <= '0;
    end else begin
      incoming <= {word_p1, incoming[NUM_CTX-2:1]};
    end
  end

  rc_clock_gate u_gate_states (
    .clk         (clk),
    .enable      (set_taken | reset),
    .test_enable (scan_en),
    .gated_clk   (states_clk)
  );

  // the last word goes straight in, the others from the shift register
  always_ff @(posedge states_clk) begin
    if (reset) begin
      states <= {NUM_CTX{rc_pkg::EQUIPROBABLE}};
    end else begin
      states <= {word_p1, incoming};
    end
  end

  // half locks
  // a half stays locked for up to 7 cycles of skew and 6 of quantizer after
  // its last drain, then 40 more while a lane may still hold one of its
  // samples. The skew is 7 cycles at S = 8, so the count is only longer than
  // needed at S = 4.
  logic [1:0][5:0] lock_count;
  logic [1:0]      half_busy;

  for (genvar h = 0; h < 2; h++) begin : g_lock
    always_ff @(posedge clk) begin
      if (reset) begin
        lock_count[h] <= 6'd0;
      end else if (half_active[h]) begin
        lock_count[h] <= 6'(LOCK_CYCLES);
      end else if (!hold && lock_count[h] != 6'd0) begin
        lock_count[h] <= lock_count[h] - 6'd1;
      end
    end

    assign half_busy[h] = half_active[h] | (lock_count[h] != 6'd0)
                        | (table_ready[0] & (table_half[0] == 1'(h)))
                        | (table_ready[1] & (table_half[1] == 1'(h)));
  end

  // build counters
  logic [4:0] build_count;
  logic       target_half;
  logic       build_end;
  assign build_end = build_count == 5'(BYPASS - 1);

  // state machine
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      prep_bank <= 1'b0;
      pending <= 2'b00;
      work_tag <= 8'd0;
      work_lambda <= 20'd0;
      active_half <= 1'b0;
      table_lambda <= 20'd0;
      dirty <= 1'b1;
      table_ready <= 2'b00;
      table_half <= 2'b00;
      target_half <= 1'b0;
      build_count <= 5'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_start[b]) begin
          pending[b] <= 1'b1;
          table_ready[b] <= 1'b0;
        end
      end
      if (block_start) begin
        table_ready[block_bank] <= 1'b0;
      end
      if (set_taken) begin
        dirty <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (bank_start[~prep_bank] & table_ready[~prep_bank]) begin
            prep_bank <= ~prep_bank;
          end else if (pending[prep_bank] & ~bank_start[prep_bank]) begin
            pending[prep_bank] <= 1'b0;
            work_tag <= bank_meta[prep_bank].tag;
            work_lambda <= bank_meta[prep_bank].lambda;
            state <= bank_meta[prep_bank].new_ctx ? WAIT_SET : CHECK;
          end
        end
        WAIT_SET: begin
          if (pending[prep_bank]) begin
            state <= IDLE;
          end else if (set_taken) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (dirty | (work_lambda != table_lambda)) begin
            target_half <= ~active_half;
            state <= WAIT_HALF;
          end else begin
            state <= DONE;
          end
        end
        WAIT_HALF: begin
          if (!half_busy[target_half]) begin
            build_count <= 5'd0;
            state <= BUILD;
          end
        end
        BUILD: begin
          build_count <= build_count + 5'd1;
          if (build_end) begin
            active_half <= target_half;
            table_lambda <= work_lambda;
            dirty <= 1'b0;
            state <= DONE;
          end
        end
        default: begin
          if (pending[prep_bank] | bank_start[prep_bank]) begin
            state <= IDLE;
          end else begin
            table_ready[prep_bank] <= 1'b1;
            table_half[prep_bank] <= active_half;
            prep_bank <= ~prep_bank;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // context costs, one context a cycle
  logic build_issue;
  assign build_issue = (state == BUILD) & (build_count < 5'(NUM_CTX));

  logic [14:0] state_p1;
  assign state_p1 = states[build_count[3:0]];

  logic [3:0]       stage_valid;
  logic [1:0][14:0] stage_prob;
  logic [1:0][3:0]  stage_exponent;
  logic [1:0][4:0]  stage_fraction;
  logic [1:0][8:0]  stage_cost;
  logic [1:0][8:0]  stage_cost_late;
  logic [1:0][22:0] stage_low;
  logic [1:0][22:0] stage_middle;
  logic [1:0][22:0] stage_high;
  logic             build_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], build_issue};
    end
  end

  rc_clock_gate u_gate_build (
    .clk         (clk),
    .enable      (build_issue | (stage_valid[2:0] != 3'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  // probabilities of a 1 and a 0
  logic [14:0] p1_fixed;
  assign p1_fixed = (state_p1 == 15'd0) ? 15'd1 : state_p1;

  // exponent and the five bits below the leading one
  logic [1:0][3:0]  exponent;
  logic [1:0][14:0] normalized;

  for (genvar bin = 0; bin < 2; bin++) begin : g_log
    always_comb begin
      exponent[bin] = 4'd0;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        if (stage_prob[bin][bit_index]) begin
          exponent[bin] = 4'(bit_index);
        end
      end
    end

    assign normalized[bin] = stage_prob[bin] << (4'd14 - exponent[bin]);
  end

  always_ff @(posedge build_clk) begin
    if (reset) begin
      stage_prob <= '0;
      stage_exponent <= '0;
      stage_fraction <= '0;
      stage_cost <= '0;
      stage_cost_late <= '0;
      stage_low <= '0;
      stage_middle <= '0;
      stage_high <= '0;
    end else begin
      stage_prob[1] <= p1_fixed;
      stage_prob[0] <= 15'(16'd32768 - 16'(p1_fixed));
      for (int bin = 0; bin < 2; bin++) begin
        stage_exponent[bin] <= exponent[bin];
        stage_fraction[bin] <= normalized[bin][13:9];
        stage_cost[bin] <= 9'(10'd32 * (10'd15 - 10'(stage_exponent[bin])) - 10'(rc_pkg::log2_fraction(stage_fraction[bin])));
        stage_cost_late[bin] <= stage_cost[bin];
        stage_low[bin] <= work_lambda * stage_cost[bin][2:0];
        stage_middle[bin] <= work_lambda * stage_cost[bin][5:3];
        stage_high[bin] <= work_lambda * stage_cost[bin][8:6];
      end
    end
  end

  logic [1:0][19:0] scaled_cost;
  for (genvar bin = 0; bin < 2; bin++) begin : g_scaled
    assign scaled_cost[bin] = 20'((29'(stage_low[bin]) + (29'(stage_middle[bin]) << 3) + (29'(stage_high[bin]) << 6) + 29'd256) >> 9);
  end

  // bypass costs by repeated addition
  logic [24:0] bypass_sum;
  logic [20:0] bypass_rounded;
  logic        bypass_shift;
  assign bypass_shift = state == BUILD;
  assign bypass_rounded = 21'((bypass_sum + 25'd8) >> 4);

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_sum <= 25'd0;
    end else if (state != BUILD) begin
      bypass_sum <= 25'd0;
    end else begin
      bypass_sum <= bypass_sum + 25'(work_lambda);
    end
  end

  // table halves fill as shift registers, context 0 and zero bins first
  logic context_shift;
  assign context_shift = stage_valid[3];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic context_clk;
    logic bypass_clk;

    rc_clock_gate u_gate_context (
      .clk         (clk),
      .enable      ((context_shift & (target_half == 1'(h))) | reset),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    rc_clock_gate u_gate_bypass (
      .clk         (clk),
      .enable      ((bypass_shift & (target_half == 1'(h))) | reset),
      .test_enable (scan_en),
      .gated_clk   (bypass_clk)
    );

    logic [NUM_CTX-1:0][1:0][19:0] scaled;
    logic [NUM_CTX-1:0][1:0][8:0]  bits;
    logic [BYPASS-1:0][20:0]       bypass;

    always_ff @(posedge context_clk) begin
      if (reset) begin
        scaled <= '0;
        bits <= '0;
      end else begin
        scaled <= {scaled_cost, scaled[NUM_CTX-1:1]};
        bits <= {stage_cost_late, bits[NUM_CTX-1:1]};
      end
    end

    always_ff @(posedge bypass_clk) begin
      if (reset) begin
        bypass <= '0;
      end else begin
        bypass <= {bypass_rounded, bypass[BYPASS-1:1]};
      end
    end

    assign tables[h].scaled = scaled;
    assign tables[h].bits = bits;
    assign tables[h].bypass = bypass;
  end

endmodule
