module rc_lvl_buf (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [2:0]          word_valid_next,
  input  logic [2:0]          word_valid,
  input  logic [2:0]          word_first,
  input  logic [2:0]          word_last,
  input  logic [2:0][127:0]   word_data,
  input  logic                win_valid,
  input  logic [1:0]          win_lane,
  input  rc_pkg::block_meta_t win_meta,
  input  logic                lvl_ready,
  output logic                hold,
  output logic                lvl_valid,
  output logic [127:0]        lvl_data,
  output logic                lvl_first,
  output logic [11:0]         lvl_tag
);

  localparam int LANES = 3;
  localparam int BUFFERS = 4;

  // buffer ownership
  logic [LANES-1:0][1:0] owned_buffer;
  logic [LANES-1:0][1:0] owned_buffer_next;
  logic [1:0]            spare_buffer;
  logic [1:0]            spare_buffer_next;
  logic [1:0]            won_buffer;

  always_comb begin
    owned_buffer_next = owned_buffer;
    spare_buffer_next = spare_buffer;
    won_buffer = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (win_lane == 2'(lane)) begin
        won_buffer = owned_buffer[lane];
      end
      if (win_valid && win_lane == 2'(lane)) begin
        owned_buffer_next[lane] = spare_buffer;
        spare_buffer_next = owned_buffer[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owned_buffer <= {2'd2, 2'd1, 2'd0};
      spare_buffer <= 2'd3;
    end else begin
      owned_buffer <= owned_buffer_next;
      spare_buffer <= spare_buffer_next;
    end
  end

  // lane write state
  // Each lane keeps the buffer and address of its next word in flops, so the
  // macro pins do not wait for word_first.
  logic                  holding;
  logic [LANES-1:0]      accept;
  logic [LANES-1:0]      first_accept;
  logic [LANES-1:0]      in_block;
  logic [LANES-1:0]      in_block_next;
  logic [LANES-1:0]      started;
  logic [LANES-1:0]      owing;
  logic [LANES-1:0]      owing_next;
  logic [LANES-1:0]      early_win;
  logic [LANES-1:0]      early_win_next;
  logic [LANES-1:0]      wins;
  logic                  winner_owing;
  logic [LANES-1:0][1:0] first_buffer;
  logic [LANES-1:0][1:0] first_buffer_next;
  logic [LANES-1:0][1:0] target_buffer;
  logic [LANES-1:0][6:0] lane_address;

  assign accept = word_valid & ~{LANES{holding}};
  assign first_accept = accept & word_first;

  // A win can come before the block's first word is written, when a lane
  // sends the word after the block's sums and hold then stops it. Each lane
  // that took part then owes the block's first word, and the winner keeps the
  // queued buffer as the buffer of its next first word, even if it is still
  // writing the block before. This needs every lane to start block k + 1 only
  // after win k.
  always_comb begin
    winner_owing = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (win_lane == 2'(lane)) begin
        winner_owing = ~started[lane] & ~first_accept[lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign wins[lane] = win_valid & win_lane == 2'(lane);

    always_comb begin
      in_block_next[lane] = in_block[lane];
      if (accept[lane]) begin
        in_block_next[lane] = ~word_last[lane];
      end

      owing_next[lane] = owing[lane] & ~first_accept[lane];
      early_win_next[lane] = early_win[lane] & ~first_accept[lane];
      if (win_valid && win_meta.lane_en[lane] && !started[lane] && !first_accept[lane]) begin
        owing_next[lane] = 1'b1;
        early_win_next[lane] = wins[lane];
      end
      first_buffer_next[lane] = early_win_next[lane] ? first_buffer[lane] : owned_buffer_next[lane];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        in_block[lane] <= 1'b0;
        started[lane] <= 1'b0;
        owing[lane] <= 1'b0;
        early_win[lane] <= 1'b0;
        first_buffer[lane] <= 2'(lane);
        target_buffer[lane] <= 2'(lane);
        lane_address[lane] <= '0;
      end else begin
        in_block[lane] <= in_block_next[lane];
        started[lane] <= ~win_valid & (started[lane] | (first_accept[lane] & ~owing[lane]));
        owing[lane] <= owing_next[lane];
        early_win[lane] <= early_win_next[lane];
        first_buffer[lane] <= first_buffer_next[lane];
        if (!in_block_next[lane]) begin
          target_buffer[lane] <= first_buffer_next[lane];
        end
        if (accept[lane]) begin
          lane_address[lane] <= word_last[lane] ? 7'd0 : lane_address[lane] + 7'd1;
        end
      end
    end
  end

  // writes into each buffer
  logic [BUFFERS-1:0][LANES-1:0] writer;
  logic [BUFFERS-1:0]            write_enable;
  logic [BUFFERS-1:0]            write_first;
  logic [BUFFERS-1:0]            write_last;
  logic [BUFFERS-1:0][6:0]       write_address;
  logic [BUFFERS-1:0][127:0]     write_data;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      write_first[buffer] = 1'b0;
      write_last[buffer] = 1'b0;
      write_address[buffer] = '0;
      write_data[buffer] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        writer[buffer][lane] = word_valid[lane] & target_buffer[lane] == 2'(buffer);
        if (writer[buffer][lane]) begin
          write_first[buffer] = write_first[buffer] | word_first[lane];
          write_last[buffer] = write_last[buffer] | word_last[lane];
          write_address[buffer] = write_address[buffer] | lane_address[lane];
          write_data[buffer] = write_data[buffer] | word_data[lane];
        end
      end
      write_enable[buffer] = |writer[buffer] & ~holding;
    end
  end

  // buffer flags
  // A buffer is busy from its block's win, or from the first word of a block
  // that won early, until its drain ends. A block that won early can reach
  // the head before its first word is written, so complete is cleared when a
  // buffer drains, and when an early win takes a buffer that is not busy,
  // which may still hold a lost block.
  logic [BUFFERS-1:0] complete;
  logic [BUFFERS-1:0] complete_next;
  logic [BUFFERS-1:0] busy;
  logic [BUFFERS-1:0] busy_next;
  logic [BUFFERS-1:0] drained;
  logic [BUFFERS-1:0] early_first;
  logic               drain_done;
  logic [1:0]         drain_buffer;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      drained[buffer] = drain_done & drain_buffer == 2'(buffer);
      early_first[buffer] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_accept[lane] && early_win[lane] && target_buffer[lane] == 2'(buffer)) begin
          early_first[buffer] = 1'b1;
        end
      end

      busy_next[buffer] = busy[buffer] & ~drained[buffer];
      if (win_valid && !winner_owing && won_buffer == 2'(buffer)) begin
        busy_next[buffer] = 1'b1;
      end
      if (early_first[buffer]) begin
        busy_next[buffer] = 1'b1;
      end

      complete_next[buffer] = complete[buffer];
      if (write_enable[buffer] && write_last[buffer]) begin
        complete_next[buffer] = 1'b1;
      end else if (write_enable[buffer] && write_first[buffer]) begin
        complete_next[buffer] = 1'b0;
      end
      if (drained[buffer]) begin
        complete_next[buffer] = 1'b0;
      end
      if (win_valid && winner_owing && won_buffer == 2'(buffer) && !busy[buffer]) begin
        complete_next[buffer] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= '0;
      busy <= '0;
    end else begin
      complete <= complete_next;
      busy <= busy_next;
    end
  end

  // drain queue
  // Entry 0 is the head, so the read side sees it straight from flops. An
  // early win can queue a buffer that is still draining, so the queue holds
  // one entry more than there are buffers.
  localparam int ENTRIES = BUFFERS + 1;

  typedef struct packed {
    logic [1:0]  buffer;
    logic [11:0] tag;
    logic [6:0]  last_address;
  } drain_t;

  drain_t [ENTRIES-1:0] drain_queue;
  drain_t               drain_head;
  drain_t               drain_entry;
  logic [ENTRIES-1:0]   occupied;
  logic [ENTRIES-1:0]   occupied_after_pop;
  logic [ENTRIES-1:0]   load_entry;
  logic [7:0]           block_beats;

  assign block_beats = 8'd2 << (3'(win_meta.width_code) + 3'(win_meta.height_code));
  assign drain_entry = '{
    buffer: won_buffer,
    tag: {win_meta.comp, win_lane, win_meta.tag},
    last_address: 7'(block_beats - 8'd1)
  };
  assign drain_head = drain_queue[0];
  assign drain_buffer = drain_head.buffer;
  assign occupied_after_pop = drain_done ? {1'b0, occupied[ENTRIES-1:1]} : occupied;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      load_entry[entry] = win_valid & ~occupied_after_pop[entry];
      if (entry > 0) begin
        load_entry[entry] = load_entry[entry] & occupied_after_pop[entry - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_after_pop | load_entry;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_drain_queue
    drain_t behind;

    if (entry < ENTRIES - 1) begin : gen_behind
      assign behind = drain_queue[entry + 1];
    end else begin : gen_last
      assign behind = '0;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        drain_queue[entry] <= '0;
      end else if (load_entry[entry]) begin
        drain_queue[entry] <= drain_entry;
      end else if (drain_done) begin
        drain_queue[entry] <= behind;
      end
    end
  end

  // drain reads
  // Whether the head can be read and whether its next read is the last are
  // kept in flops, so that the end of a drain is one gate from them.
  logic               read_issue;
  logic               read_ready;
  logic [6:0]         read_address;
  logic [BUFFERS-1:0] read_enable;
  logic               read_valid;
  logic               read_first;
  logic [11:0]        read_tag;
  logic [1:0]         read_buffer;
  logic               head_ready;
  logic               head_ready_next;
  logic               head_last;
  logic               head_last_next;
  drain_t             head_next;

  assign read_issue = head_ready & (~read_valid | read_ready);
  assign drain_done = read_issue & head_last;

  always_comb begin
    if (load_entry[0]) begin
      head_next = drain_entry;
    end else if (drain_done) begin
      head_next = drain_queue[1];
    end else begin
      head_next = drain_head;
    end
    head_ready_next = (occupied_after_pop[0] | load_entry[0]) & complete_next[head_next.buffer];

    // every block has at least two beats, so a new head never starts at its last
    head_last_next = head_last;
    if (read_issue) begin
      head_last_next = read_address + 7'd1 == drain_head.last_address;
    end

    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      read_enable[buffer] = read_issue & drain_head.buffer == 2'(buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address <= '0;
      head_ready <= 1'b0;
      head_last <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_tag <= '0;
      read_buffer <= '0;
    end else begin
      head_ready <= head_ready_next;
      head_last <= head_last_next;
      read_valid <= read_issue | (read_valid & ~read_ready);
      if (read_issue) begin
        read_address <= drain_done ? 7'd0 : read_address + 7'd1;
        read_first <= read_address == 7'd0;
        read_tag <= drain_head.tag;
        read_buffer <= drain_head.buffer;
      end
    end
  end

  // hold
  // Only a first word can meet a busy buffer. For the buffer of each lane's
  // next first word, and for the spare, flops keep whether it is busy and
  // whether it is being drained, so that hold is a few gates from flops. A
  // winner that takes its first word in the cycle of its win is inside the
  // block in the next cycle, so it never needs the buffer it gave up.
  logic [LANES-1:0]      first_busy;
  logic [LANES-1:0]      first_draining;
  logic                  spare_busy;
  logic                  spare_draining;
  logic [LANES-1:0]      free_next;
  logic [LANES-1:0]      present_next;
  logic [LANES-1:0]      blocked_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (wins[lane] && started[lane]) begin
        free_next[lane] = ~spare_busy | (drain_done & spare_draining);
      end else begin
        free_next[lane] = ~first_busy[lane] | (drain_done & first_draining[lane]);
      end
      present_next[lane] = holding ? word_valid[lane] : word_valid_next[lane];
      blocked_next[lane] = present_next[lane] & ~in_block_next[lane] & ~free_next[lane];
    end
  end

  // The lanes read hold from a flop of their own, so that their fan-out
  // stays off this loop.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_busy <= '0;
      first_draining <= '0;
      spare_busy <= 1'b0;
      spare_draining <= 1'b0;
      holding <= 1'b0;
      hold <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        first_busy[lane] <= busy_next[first_buffer_next[lane]];
        first_draining[lane] <= head_next.buffer == first_buffer_next[lane];
      end
      spare_busy <= busy_next[spare_buffer_next];
      spare_draining <= head_next.buffer == spare_buffer_next;
      holding <= |blocked_next;
      hold <= |blocked_next;
    end
  end

  // macros
  logic [BUFFERS-1:0]       sram_enable;
  logic [BUFFERS-1:0][6:0]  sram_address;
  logic [BUFFERS-1:0][1:0][63:0] sram_read_data;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      sram_enable[buffer] = write_enable[buffer] | read_enable[buffer];
      sram_address[buffer] = write_enable[buffer] ? write_address[buffer] : read_address;
    end
  end

  rc_sram u_sram_b0h0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (write_enable[0]),
    .address    (sram_address[0]),
    .write_data (write_data[0][63:0]),
    .read_data  (sram_read_data[0][0])
  );

  rc_sram u_sram_b0h1 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (write_enable[0]),
    .address    (sram_address[0]),
    .write_data (write_data[0][127:64]),
    .read_data  (sram_read_data[0][1])
  );

  rc_sram u_sram_b1h0 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (write_enable[1]),
    .address    (sram_address[1]),
    .write_data (write_data[1][63:0]),
    .read_data  (sram_read_data[1][0])
  );

  rc_sram u_sram_b1h1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (write_enable[1]),
    .address    (sram_address[1]),
    .write_data (write_data[1][127:64]),
    .read_data  (sram_read_data[1][1])
  );

  rc_sram u_sram_b2h0 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (write_enable[2]),
    .address    (sram_address[2]),
    .write_data (write_data[2][63:0]),
    .read_data  (sram_read_data[2][0])
  );

  rc_sram u_sram_b2h1 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (write_enable[2]),
    .address    (sram_address[2]),
    .write_data (write_data[2][127:64]),
    .read_data  (sram_read_data[2][1])
  );

  rc_sram u_sram_b3h0 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (write_enable[3]),
    .address    (sram_address[3]),
    .write_data (write_data[3][63:0]),
    .read_data  (sram_read_data[3][0])
  );

  rc_sram u_sram_b3h1 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (write_enable[3]),
    .address    (sram_address[3]),
    .write_data (write_data[3][127:64]),
    .read_data  (sram_read_data[3][1])
  );

  // read word
  // The macros keep their last read data, so a beat waits in them while the
  // skid buffer is full.
  logic [127:0] read_word;

  always_comb begin
    read_word = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (read_buffer == 2'(buffer)) begin
        read_word = {sram_read_data[buffer][1], sram_read_data[buffer][0]};
      end
    end
  end

  rc_lvl_skid u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (read_valid),
    .in_data   (read_word),
    .in_first  (read_first),
    .in_tag    (read_tag),
    .in_ready  (read_ready),
    .lvl_ready (lvl_ready),
    .lvl_valid (lvl_valid),
    .lvl_data  (lvl_data),
    .lvl_first (lvl_first),
    .lvl_tag   (lvl_tag)
  );

endmodule
