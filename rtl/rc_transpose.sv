module rc_transpose (
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic                                          hold,

  input  logic [1:0]                                    bank_full,
  input  rc_pkg::block_meta_t [1:0]                     bank_meta,
  input  logic [1:0]                                    table_ready,
  input  logic [1:0]                                    table_half,

  output logic                                          read_enable,
  output logic                                          read_bank,
  output logic [6:0]                                    read_address,
  output logic                                          read_last,
  output logic                                          read_next_last,
  input  logic [7:0][10:0]                              read_data,

  output logic                                          block_start,
  output rc_pkg::block_meta_t                           block_meta,
  output logic [1:0]                                    half_active,

  output logic [rc_pkg::SAMPLES_PER_CYCLE-1:0][10:0]    samples,
  output logic                                          step_valid,
  output logic [4:0]                                    step_index,
  output logic [2:0]                                    step_stripe,
  output logic                                          step_first,
  output logic                                          step_last,
  output logic [3:0]                                    step_per,
  output logic [2:0]                                    step_rem,
  output logic                                          step_half,
  output logic [2:0]                                    step_lane_en,
  output logic                                          step_cols,
  output logic                                          step_lines4
);

  localparam int S = rc_pkg::SAMPLES_PER_CYCLE;

  // fill patterns of an array
  typedef enum logic [1:0] {
    FILL_ROW,
    FILL_COLUMN,
    FILL_ROW_PAIR,
    FILL_COLUMN_PAIR
  } fill_t;

  typedef struct packed {
    logic [3:0] per;
    logic [2:0] rem;
    logic       half;
    logic [2:0] lane_en;
    logic       cols;
    logic       lines4;
  } info_t;

  typedef struct packed {
    info_t      info;
    logic [2:0] stripe;
    logic [1:0] group;
    logic       first;
    logic       last;
    logic       short_drain;
  } group_t;

  typedef struct packed {
    fill_t      fill;
    logic [1:0] address_shift;
    logic [2:0] stripe_last;
    logic [1:0] group_last;
    logic [2:0] read_last;
    info_t      info;
  } plan_t;

  // a tile is one array: L rows of eight samples for stripes of rows, eight
  // rows of L samples for stripes of columns, or a whole block of width 4
  function automatic plan_t make_plan(input logic [1:0] width_code, input logic [1:0] height_code, input logic [5:0] qp, input logic [2:0] lane_en, input logic half);
    plan_t plan;
    plan.info.per = 4'(qp / 6'd6);
    plan.info.rem = 3'(qp % 6'd6);
    plan.info.half = half;
    plan.info.lane_en = lane_en;
    plan.info.cols = height_code > width_code;
    plan.info.lines4 = (S == 4) | (width_code == 2'd0) | (height_code == 2'd0);
    plan.address_shift = (width_code == 2'd0) ? 2'd0 : width_code - 2'd1;
    plan.stripe_last = 3'd0;
    plan.group_last = 2'd0;
    plan.read_last = 3'd7;
    if (!plan.info.cols) begin
      if (width_code == 2'd0) begin
        plan.fill = FILL_ROW_PAIR;
        plan.read_last = 3'd1;
      end else begin
        plan.fill = FILL_ROW;
        plan.group_last = 2'((3'd1 << (width_code - 2'd1)) - 3'd1);
        if (plan.info.lines4) begin
          plan.read_last = 3'd3;
          plan.stripe_last = 3'((4'd1 << height_code) - 4'd1);
        end else begin
          plan.stripe_last = 3'((4'd1 << (height_code - 2'd1)) - 4'd1);
        end
      end
    end else begin
      plan.group_last = 2'((3'd1 << (height_code - 2'd1)) - 3'd1);
      if (width_code == 2'd0) begin
        plan.fill = FILL_COLUMN_PAIR;
        plan.read_last = 3'd3;
      end else begin
        plan.fill = FILL_COLUMN;
        if (plan.info.lines4) begin
          plan.stripe_last = 3'((4'd1 << width_code) - 4'd1);
        end else begin
          plan.stripe_last = 3'((4'd1 << (width_code - 2'd1)) - 4'd1);
        end
      end
    end
    return plan;
  endfunction

  // read sequencer
  logic       block_active;
  logic       block_bank;
  plan_t      block_plan;
  logic [2:0] block_stripe;
  logic [1:0] block_group;
  logic [2:0] block_read;
  logic       fill_array;

  plan_t      plan;
  logic [2:0] stripe;
  logic [1:0] group;
  logic [2:0] read_index;

  always_comb begin
    if (block_active) begin
      plan = block_plan;
      stripe = block_stripe;
      group = block_group;
      read_index = block_read;
    end else begin
      plan = make_plan(bank_meta[block_bank].width_code, bank_meta[block_bank].height_code, bank_meta[block_bank].qp, bank_meta[block_bank].lane_en, table_half[block_bank]);
      stripe = 3'd0;
      group = 2'd0;
      read_index = 3'd0;
    end
  end

  // arrays and drain state
  logic [1:0]                      array_full;
  group_t [1:0]                    array_group;
  logic [1:0][S-1:0][7:0][10:0]    array_data;
  logic                            drain_array;
  logic [2:0]                      drain_column;

  // an array may take its first row two cycles before its drain ends, because
  // the row is written one cycle after its read, at the edge of the last column
  logic [1:0] array_free;
  for (genvar a = 0; a < 2; a++) begin : g_free
    assign array_free[a] = ~array_full[a] | ((drain_array == 1'(a)) & (drain_column >= (array_group[a].short_drain ? 3'd2 : 3'd6)));
  end

  logic last_in_group;
  logic last_group;
  logic read_ready;
  assign last_in_group = read_index == plan.read_last;
  assign last_group = (stripe == plan.stripe_last) & (group == plan.group_last);
  assign read_ready = block_active ? ((block_read != 3'd0) | array_free[fill_array]) : (bank_full[block_bank] & table_ready[block_bank] & array_free[fill_array]);

  // the bank's last reads come from the sequencer registers alone, away from
  // the bank select. Every block takes at least two reads, and only a block
  // of 4x4 takes exactly two.
  logic active_last_group;
  logic first_read_next_last;
  assign active_last_group = (block_stripe == block_plan.stripe_last) & (block_group == block_plan.group_last);
  assign first_read_next_last = (bank_meta[block_bank].width_code == 2'd0) & (bank_meta[block_bank].height_code == 2'd0);

  assign read_enable = read_ready & ~hold;
  assign read_bank = block_bank;
  assign read_last = block_active & active_last_group & (block_read == block_plan.read_last);
  assign read_next_last = block_active ? (active_last_group & (block_read == block_plan.read_last - 3'd1)) : first_read_next_last;
  assign block_start = read_enable & ~block_active;
  assign block_meta = bank_meta[block_bank];

  // word address, zero at the first read of every block
  logic [4:0] tile_row;
  logic [2:0] word_column;
  logic [6:0] tile_address;

  always_comb begin
    word_column = (S == 4) ? (block_stripe >> 1) : block_stripe;
    if (block_plan.info.lines4) begin
      tile_row = 5'({block_stripe, block_read[1:0]});
    end else begin
      tile_row = {block_stripe[1:0], block_read};
    end
    case (block_plan.fill)
      FILL_ROW: tile_address = 7'(tile_row << block_plan.address_shift) | 7'(block_group);
      FILL_COLUMN: tile_address = 7'({block_group, block_read} << block_plan.address_shift) | 7'(word_column);
      FILL_ROW_PAIR: tile_address = 7'(block_read[0]);
      default: tile_address = 7'({block_group, block_read[1:0]});
    endcase
  end

  assign read_address = block_active ? tile_address : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_active <= 1'b0;
      block_bank <= 1'b0;
      block_plan <= '0;
      block_stripe <= 3'd0;
      block_group <= 2'd0;
      block_read <= 3'd0;
      fill_array <= 1'b0;
    end else if (read_enable) begin
      block_plan <= plan;
      if (last_in_group) begin
        block_read <= 3'd0;
        fill_array <= ~fill_array;
        if (group == plan.group_last) begin
          block_group <= 2'd0;
          block_stripe <= stripe + 3'd1;
        end else begin
          block_group <= group + 2'd1;
          block_stripe <= stripe;
        end
      end else begin
        block_read <= read_index + 3'd1;
        block_group <= group;
        block_stripe <= stripe;
      end
      if (last_in_group & last_group) begin
        block_active <= 1'b0;
        block_bank <= ~block_bank;
      end else begin
        block_active <= 1'b1;
      end
    end
  end

  // cell enables of the next write: a cell is written when its row and its
  // column are both enabled
  logic [S-1:0] row_enable;
  logic [7:0]   column_enable;
  logic [7:0]   index_decoded;
  logic [7:0]   pair_decoded;
  assign index_decoded = 8'd1 << read_index;
  assign pair_decoded = 8'd3 << {read_index[1:0], 1'b0};

  always_comb begin
    case (plan.fill)
      FILL_ROW: begin
        row_enable = index_decoded[S-1:0];
        column_enable = 8'hff;
      end
      FILL_COLUMN: begin
        row_enable = '1;
        column_enable = index_decoded;
      end
      FILL_ROW_PAIR: begin
        row_enable = pair_decoded[S-1:0];
        column_enable = 8'h0f;
      end
      default: begin
        row_enable = S'(8'h0f);
        column_enable = pair_decoded;
      end
    endcase
  end

  // write one cycle after the read
  // with four lines a word of eight samples holds two stripes of columns, and
  // odd stripes take the upper half
  logic         pending_valid;
  logic         pending_array;
  logic [3:0]   pending_fill;
  logic [S-1:0] pending_rows;
  logic [7:0]   pending_columns;
  logic         pending_upper;
  logic         pending_done;
  group_t       pending_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_array <= 1'b0;
      pending_fill <= 4'd0;
      pending_rows <= '0;
      pending_columns <= 8'd0;
      pending_upper <= 1'b0;
      pending_done <= 1'b0;
      pending_group <= '0;
    end else if (!hold) begin
      pending_valid <= read_enable;
      if (read_enable) begin
        pending_array <= fill_array;
        pending_fill <= 4'd1 << plan.fill;
        pending_rows <= row_enable;
        pending_columns <= column_enable;
        pending_upper <= (S == 4) & stripe[0];
        pending_done <= last_in_group;
        pending_group.info <= plan.info;
        pending_group.stripe <= stripe;
        pending_group.group <= group;
        pending_group.first <= (stripe == 3'd0) & (group == 2'd0);
        pending_group.last <= last_group;
        pending_group.short_drain <= plan.fill == FILL_ROW_PAIR;
      end
    end
  end

  logic write_go;
  assign write_go = pending_valid & ~hold;

  // a column of a tile, lower or upper half of the word
  logic [S-1:0][10:0] column_word;
  for (genvar i = 0; i < S; i++) begin : g_column_word
    assign column_word[i] = pending_upper ? read_data[(i + 4) % 8] : read_data[i];
  end

  // array cells
  logic [1:0] array_clk;

  for (genvar a = 0; a < 2; a++) begin : g_array
    rc_clock_gate u_gate_array (
      .clk         (clk),
      .enable      ((write_go & (pending_array == 1'(a))) | reset),
      .test_enable (scan_en),
      .gated_clk   (array_clk[a])
    );

    for (genvar i = 0; i < S; i++) begin : g_row
      for (genvar j = 0; j < 8; j++) begin : g_cell
        logic        cell_write;
        logic [10:0] cell_data;
        assign cell_write = pending_rows[i] & pending_columns[j];
        assign cell_data = ({11{pending_fill[FILL_ROW]}} & read_data[j])
                         | ({11{pending_fill[FILL_COLUMN]}} & column_word[i])
                         | ({11{pending_fill[FILL_ROW_PAIR]}} & read_data[(4 * (i % 2) + j) % 8])
                         | ({11{pending_fill[FILL_COLUMN_PAIR]}} & read_data[(4 * (j % 2) + i) % 8]);

        logic [10:0] value;

        always_ff @(posedge array_clk[a]) begin
          if (reset) begin
            value <= 11'd0;
          end else if (cell_write) begin
            value <= cell_data;
          end
        end

        assign array_data[a][i][j] = value;
      end
    end
  end

  // array state and drain
  group_t drain_group;
  logic   drain_go;
  logic   drain_end;
  assign drain_group = array_group[drain_array];
  assign drain_go = array_full[drain_array] & ~hold;
  assign drain_end = drain_column == (drain_group.short_drain ? 3'd3 : 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      array_full <= 2'b00;
      array_group <= '0;
      drain_array <= 1'b0;
      drain_column <= 3'd0;
    end else begin
      if (write_go & pending_done) begin
        array_full[pending_array] <= 1'b1;
        array_group[pending_array] <= pending_group;
      end
      if (drain_go) begin
        if (drain_end) begin
          array_full[drain_array] <= 1'b0;
          drain_array <= ~drain_array;
          drain_column <= 3'd0;
        end else begin
          drain_column <= drain_column + 3'd1;
        end
      end
    end
  end

  // halves still in the read side
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_active[h] = (block_active & (block_plan.info.half == 1'(h)))
                          | (pending_valid & (pending_group.info.half == 1'(h)))
                          | (array_full[0] & (array_group[0].info.half == 1'(h)))
                          | (array_full[1] & (array_group[1].info.half == 1'(h)));
  end

  // drain output and skew
  logic [S-2:0]       skew_valid;
  logic [S-1:0][10:0] column;
  logic               skew_clk;

  for (genvar k = 0; k < S; k++) begin : g_column
    assign column[k] = array_data[drain_array][k][drain_column];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skew_valid <= '0;
    end else if (!hold) begin
      skew_valid <= {skew_valid[S-3:0], drain_go};
    end
  end

  rc_clock_gate u_gate_skew (
    .clk         (clk),
    .enable      ((~hold & (drain_go | (skew_valid != '0))) | reset),
    .test_enable (scan_en),
    .gated_clk   (skew_clk)
  );

  always_ff @(posedge skew_clk) begin
    if (reset) begin
      step_index <= 5'd0;
      step_stripe <= 3'd0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_per <= 4'd0;
      step_rem <= 3'd0;
      step_half <= 1'b0;
      step_lane_en <= 3'd0;
      step_cols <= 1'b0;
      step_lines4 <= 1'b0;
    end else begin
      step_index <= {drain_group.group, drain_column};
      step_stripe <= drain_group.stripe;
      step_first <= drain_group.first & (drain_column == 3'd0);
      step_last <= drain_group.last & drain_end;
      step_per <= drain_group.info.per;
      step_rem <= drain_group.info.rem;
      step_half <= drain_group.info.half;
      step_lane_en <= drain_group.info.lane_en;
      step_cols <= drain_group.info.cols;
      step_lines4 <= drain_group.info.lines4;
    end
  end

  assign step_valid = skew_valid[0];

  // unit k runs k cycles behind unit 0
  for (genvar k = 0; k < S; k++) begin : g_skew
    logic [k:0][10:0] delay;

    always_ff @(posedge skew_clk) begin
      if (reset) begin
        delay <= '0;
      end else begin
        delay[0] <= column[k];
        for (int d = 1; d <= k; d++) begin
          delay[d] <= delay[d - 1];
        end
      end
    end

    assign samples[k] = delay[k];
  end

endmodule
