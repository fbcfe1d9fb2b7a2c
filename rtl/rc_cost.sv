module rc_cost (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                meta_valid,
  input  rc_pkg::block_meta_t meta,
  input  logic [2:0]          sum_valid,
  input  logic [2:0][31:0]    dsum,
  input  logic [2:0][31:0]    rsum,
  input  logic [2:0][39:0]    jsum,
  output logic                cost_valid,
  output logic [95:0]         cost_data,
  output logic                win_valid,
  output logic [1:0]          win_lane,
  output rc_pkg::block_meta_t win_meta,
  output logic                block_done
);

  import rc_pkg::*;

  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [1:0] width_code;
    logic [1:0] height_code;
    logic [1:0] comp;
    logic [7:0] tag;
    logic [2:0] lane_en;
    logic [1:0] forced;
  } queued_block_t;

  typedef struct packed {
    logic [1:0] width_code;
    logic [1:0] height_code;
    logic [1:0] comp;
    logic [7:0] tag;
    logic [1:0] forced;
  } stage_block_t;

  // block queue
  // Blocks enter the lanes at least four cycles apart, so eight entries hold
  // every block in flight while meta_valid to sum pulse stays within 32 cycles.
  // The queue keeps no count and does not guard against more.
  queued_block_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       sum_pulse;
  queued_block_t head;

  assign sum_pulse = |sum_valid;
  assign head = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (meta_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (sum_pulse) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    always_ff @(posedge clk) begin
      if (reset) begin
        queue[entry] <= '0;
      end else if (meta_valid && write_pointer == 3'(entry)) begin
        queue[entry].width_code <= meta.width_code;
        queue[entry].height_code <= meta.height_code;
        queue[entry].comp <= meta.comp;
        queue[entry].tag <= meta.tag;
        queue[entry].lane_en <= meta.lane_en;
        queue[entry].forced <= meta.forced;
      end
    end
  end

  // lanes that take part
  logic [2:0] forced_onehot;
  logic [2:0] requested;
  logic [2:0] enabled;

  always_comb begin
    forced_onehot = '0;
    if (head.forced != 2'd0) begin
      forced_onehot[head.forced - 2'd1] = 1'b1;
    end
  end

  assign requested = head.lane_en | forced_onehot;
  assign enabled = (requested == 3'b000) ? 3'b001 : requested;

  // sums of the block
  // They stay here until the last beat has left, which needs sum pulses at
  // least four cycles apart, the length of the shortest block.
  logic                stage1_valid;
  logic                stage1_clk;
  logic [2:0][31:0]    stage1_dist;
  logic [2:0][31:0]    stage1_rate;
  logic [2:0][39:0]    stage1_cost;
  logic [2:0]          stage1_enabled;
  stage_block_t        stage1_block;

  rc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (sum_pulse | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= sum_pulse;
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (reset) begin
      stage1_dist <= '0;
      stage1_rate <= '0;
      stage1_cost <= '0;
      stage1_enabled <= '0;
      stage1_block <= '0;
    end else begin
      stage1_dist <= dsum;
      stage1_rate <= rsum;
      stage1_cost <= jsum;
      stage1_enabled <= enabled;
      stage1_block.width_code <= head.width_code;
      stage1_block.height_code <= head.height_code;
      stage1_block.comp <= head.comp;
      stage1_block.tag <= head.tag;
      stage1_block.forced <= head.forced;
    end
  end

  // compares
  logic stage2_valid;
  logic ts_over_hor;
  logic ts_over_ver;
  logic hor_over_ver;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      ts_over_hor <= 1'b0;
      ts_over_ver <= 1'b0;
      hor_over_ver <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      ts_over_hor <= stage1_cost[LANE_TS] <= stage1_cost[LANE_HOR];
      ts_over_ver <= stage1_cost[LANE_TS] <= stage1_cost[LANE_VER];
      hor_over_ver <= stage1_cost[LANE_HOR] <= stage1_cost[LANE_VER];
    end
  end

  // winner
  logic [1:0] winner;
  logic       ts_wins;
  logic       hor_wins;

  assign ts_wins = stage1_enabled[LANE_TS]
                 & (~stage1_enabled[LANE_HOR] | ts_over_hor)
                 & (~stage1_enabled[LANE_VER] | ts_over_ver);
  assign hor_wins = stage1_enabled[LANE_HOR]
                  & (~stage1_enabled[LANE_TS] | ~ts_over_hor)
                  & (~stage1_enabled[LANE_VER] | hor_over_ver);

  always_comb begin
    if (stage1_block.forced != 2'd0) begin
      winner = stage1_block.forced - 2'd1;
    end else if (ts_wins) begin
      winner = 2'(LANE_TS);
    end else if (hor_wins) begin
      winner = 2'(LANE_HOR);
    end else begin
      winner = 2'(LANE_VER);
    end
  end

  logic [1:0] win_width_code;
  logic [1:0] win_height_code;
  logic [1:0] win_comp;
  logic [7:0] win_tag;
  logic [2:0] win_enabled;

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= 1'b0;
      win_lane <= '0;
      win_width_code <= '0;
      win_height_code <= '0;
      win_comp <= '0;
      win_tag <= '0;
      win_enabled <= '0;
    end else begin
      win_valid <= stage2_valid;
      if (stage2_valid) begin
        win_lane <= winner;
        win_width_code <= stage1_block.width_code;
        win_height_code <= stage1_block.height_code;
        win_comp <= stage1_block.comp;
        win_tag <= stage1_block.tag;
        win_enabled <= stage1_enabled;
      end
    end
  end

  // the level buffer reads the size, component, tag and the lanes that took
  // part, with a forced lane or the default TS lane counted as enabled
  always_comb begin
    win_meta = '0;
    win_meta.width_code = win_width_code;
    win_meta.height_code = win_height_code;
    win_meta.comp = win_comp;
    win_meta.tag = win_tag;
    win_meta.lane_en = win_enabled;
  end

  // cost beats
  // The port has its own valid and lane flops, so the sequence state that
  // steers the beat muxes does not load the outputs.
  logic        sequence_valid;
  logic [1:0]  sequence_lane;
  logic [1:0]  beat_lane;
  logic        beat_load;
  logic        beat_clk;
  logic        beat_won;
  logic        beat_enabled;
  logic [1:0]  beat_lane_field;
  logic [7:0]  beat_tag;
  logic [31:0] beat_rate;
  logic [31:0] beat_dist;
  logic        beat_source_enabled;
  logic [31:0] beat_source_rate;
  logic [31:0] beat_source_dist;

  always_comb begin
    case (beat_lane)
      2'(LANE_TS): begin
        beat_source_enabled = stage1_enabled[LANE_TS];
        beat_source_rate = stage1_rate[LANE_TS];
        beat_source_dist = stage1_dist[LANE_TS];
      end
      2'(LANE_HOR): begin
        beat_source_enabled = stage1_enabled[LANE_HOR];
        beat_source_rate = stage1_rate[LANE_HOR];
        beat_source_dist = stage1_dist[LANE_HOR];
      end
      default: begin
        beat_source_enabled = stage1_enabled[LANE_VER];
        beat_source_rate = stage1_rate[LANE_VER];
        beat_source_dist = stage1_dist[LANE_VER];
      end
    endcase
  end

  assign beat_load = stage2_valid | (sequence_valid & sequence_lane != 2'(LANE_VER));
  assign beat_lane = stage2_valid ? 2'(LANE_TS) : sequence_lane + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_valid <= 1'b0;
      sequence_lane <= '0;
      cost_valid <= 1'b0;
      block_done <= 1'b0;
    end else begin
      sequence_valid <= beat_load;
      if (beat_load) begin
        sequence_lane <= beat_lane;
      end
      cost_valid <= beat_load;
      block_done <= beat_load & beat_lane == 2'(LANE_VER);
    end
  end

  rc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (reset) begin
      beat_won <= 1'b0;
      beat_lane_field <= '0;
      beat_enabled <= 1'b0;
      beat_tag <= '0;
      beat_rate <= '0;
      beat_dist <= '0;
    end else begin
      beat_won <= stage2_valid ? winner == 2'(LANE_TS) : win_lane == beat_lane;
      beat_lane_field <= beat_lane;
      beat_enabled <= beat_source_enabled;
      beat_tag <= stage1_block.tag;
      beat_rate <= beat_source_rate;
      beat_dist <= beat_source_dist;
    end
  end

  assign cost_data = {20'd0, beat_won, beat_enabled, beat_lane_field, beat_tag, beat_rate, beat_dist};

endmodule
