// the cost unit and the level buffers, with the lanes replaced by free words and one free sum request
// that keep to what the lanes are proved to do: a lane takes part in a block when the cost unit counts it
// as enabled, sends the block's first word no later than its sums, and its next first word at least four
// cycles after them. bad rises on a win for the winner, or for a lane that took part, whose level buffer
// has not marked the block's first word as taken
module rc_win_order (
  input  logic                clk,
  input  logic                meta_valid,
  input  rc_pkg::block_meta_t meta,
  input  logic                sum_request,
  input  logic [2:0][31:0]    dsum,
  input  logic [2:0][31:0]    rsum,
  input  logic [2:0][39:0]    jsum,
  input  logic [2:0]          word_valid_next,
  input  logic [2:0]          word_valid,
  input  logic [2:0]          word_first,
  input  logic [2:0]          word_last,
  input  logic [2:0][127:0]   word_data,
  input  logic                lvl_ready,
  output logic                bad
);

  localparam int DEPTH = 8;

  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = ~started;

  // design
  logic                hold;
  logic [2:0]          sum_taken;
  logic                cost_valid;
  logic [95:0]         cost_data;
  logic                win_valid;
  logic [1:0]          win_lane;
  rc_pkg::block_meta_t win_meta;
  logic                block_done;
  logic                lvl_valid;
  logic [127:0]        lvl_data;
  logic                lvl_first;
  logic [11:0]         lvl_tag;

  // the three lanes send their sums in the same cycle, and the top level lets them through outside a stop
  assign sum_taken = {3{sum_request & ~hold}};

  rc_cost u_cost (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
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

  rc_lvl_buf u_lvl_buf (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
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

  // lanes that take part in each block in flight, a forced lane or the default TS lane counted
  logic [2:0] requested;
  logic [2:0] enabled;
  logic [2:0] forced_lane;

  always_comb begin
    forced_lane = '0;
    if (meta.forced != 2'd0) begin
      forced_lane[meta.forced - 2'd1] = 1'b1;
    end
  end

  assign requested = meta.lane_en | forced_lane;
  assign enabled = (requested == 3'b000) ? 3'b001 : requested;

  logic [DEPTH-1:0][2:0] queue;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            in_flight;
  logic                  sum_pulse;

  assign sum_pulse = sum_request & ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      in_flight <= '0;
    end else begin
      if (meta_valid) begin
        queue[write_pointer] <= enabled;
        write_pointer <= write_pointer + 3'd1;
      end
      if (sum_pulse) begin
        read_pointer <= read_pointer + 3'd1;
      end
      in_flight <= in_flight + 4'(meta_valid) - 4'(sum_pulse);
    end
  end

  // first words taken since the last sums, and cycles since those sums
  logic [2:0] first_taken;
  logic [2:0] owed;
  logic       summed;
  logic [1:0] since_sum;
  logic       kept;
  logic       keeps;

  assign first_taken = word_valid & word_first & ~{3{hold}};

  // every sum pulse has its block in flight, at most eight blocks are, and each lane has taken the
  // first word of a block exactly when it takes part, once, and not in the three cycles after the sums
  // of the block ahead
  assign keeps = ~(sum_pulse & in_flight == 4'd0)
               & ~(meta_valid & ~sum_pulse & in_flight == 4'(DEPTH))
               & ~(sum_pulse & ((owed | first_taken) != queue[read_pointer]))
               & ~|(first_taken & owed)
               & ~(|first_taken & summed & since_sum != 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      summed <= 1'b0;
      since_sum <= '0;
      kept <= 1'b1;
    end else begin
      owed <= sum_pulse ? 3'b000 : owed | first_taken;
      summed <= summed | sum_pulse;
      since_sum <= sum_pulse ? 2'd0 : (since_sum == 2'd3 ? 2'd3 : since_sum + 2'd1);
      kept <= kept & keeps;
    end
  end

  // the level buffers' record of the lanes that have taken the block's first word
  logic [2:0] early;

  assign early = {3{win_valid}} & (win_meta.lane_en | (3'b001 << win_lane)) & ~u_lvl_buf.started;
  assign bad = started & kept & keeps & |early;

endmodule
