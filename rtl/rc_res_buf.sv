module rc_res_buf (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          res_valid,
  output logic                          res_ready,
  input  logic [87:0]                   res_data,
  input  logic                          res_first,
  input  logic [40:0]                   res_hdr,

  input  rc_pkg::config_t               cfg,
  input  logic                          cfg_valid,

  input  logic                          read_enable,
  input  logic                          read_bank,
  input  logic [6:0]                    read_address,
  input  logic                          read_last,
  input  logic                          read_next_last,
  output logic [7:0][10:0]              read_data,

  output logic [1:0]                    bank_full,
  output logic [1:0]                    bank_start,
  output rc_pkg::block_meta_t [1:0]     bank_meta
);

  typedef struct packed {
    logic        first;
    logic [40:0] hdr;
    logic [87:0] data;
  } beat_t;

  function automatic rc_pkg::block_meta_t apply_config(input logic [40:0] hdr, input rc_pkg::config_t config_word);
    rc_pkg::block_meta_t meta;
    logic [2:0] forced_lane;
    forced_lane = 3'b000;
    if (config_word.forced != 2'd0) begin
      forced_lane[config_word.forced - 2'd1] = 1'b1;
    end
    meta.width_code = hdr[rc_pkg::HDR_WIDTH_LSB +: 2];
    meta.height_code = hdr[rc_pkg::HDR_HEIGHT_LSB +: 2];
    meta.comp = hdr[rc_pkg::HDR_COMP_LSB +: 2];
    meta.qp = config_word.qp_override ? config_word.qp : hdr[rc_pkg::HDR_QP_LSB +: 6];
    meta.lambda = config_word.lambda_override ? config_word.lambda : hdr[rc_pkg::HDR_LAMBDA_LSB +: 20];
    meta.tag = hdr[rc_pkg::HDR_TAG_LSB +: 8];
    meta.lane_en = config_word.lane_en | forced_lane;
    if (meta.lane_en == 3'b000) begin
      meta.lane_en = 3'b001;
    end
    meta.forced = config_word.forced;
    meta.new_ctx = hdr[rc_pkg::HDR_NEW_CTX_BIT];
    return meta;
  endfunction

  // input registers
  logic  in_valid;
  logic  in_ready;
  beat_t in_beat;
  logic  in_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= res_valid;
      in_ready <= res_ready;
    end
  end

  rc_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (res_ready | reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (reset) begin
      in_beat <= '0;
    end else begin
      in_beat.first <= res_first;
      in_beat.hdr <= res_hdr;
      in_beat.data <= res_data;
    end
  end

  logic in_taken;
  assign in_taken = in_valid & in_ready;

  // park for beats that arrive before their bank is free
  // a parked beat keeps the configuration of the cycle in which it was taken,
  // since the word may change while the beat waits for its bank
  logic [1:0]      park_count;
  beat_t           park [2];
  rc_pkg::config_t park_config [2];
  logic            park_clk;

  logic            candidate_valid;
  beat_t           candidate;
  rc_pkg::config_t candidate_config;
  assign candidate_valid = (park_count != 2'd0) | in_taken;
  assign candidate = (park_count != 2'd0) ? park[0] : in_beat;
  assign candidate_config = (park_count != 2'd0) ? park_config[0] : cfg;

  // fill state
  logic       fill_active;
  logic       fill_bank;
  logic [6:0] fill_count;
  logic [6:0] fill_last;

  logic candidate_ok;
  logic pop;
  logic write_enable;
  logic [6:0] write_address;
  assign candidate_ok = ~candidate.first | fill_active | ~bank_full[fill_bank];
  assign pop = candidate_valid & candidate_ok;
  assign write_enable = pop & (candidate.first | fill_active);
  assign write_address = candidate.first ? 7'd0 : fill_count;

  logic load_park0;
  logic load_park1;
  beat_t park0_next;
  beat_t park1_next;
  rc_pkg::config_t park0_config_next;
  logic [1:0] park_count_next;

  always_comb begin
    load_park0 = 1'b0;
    load_park1 = 1'b0;
    park0_next = in_beat;
    park1_next = in_beat;
    park0_config_next = cfg;
    park_count_next = park_count;
    case (park_count)
      2'd0: begin
        load_park0 = in_taken & ~pop;
        park_count_next = {1'b0, in_taken & ~pop};
      end
      2'd1: begin
        load_park0 = pop & in_taken;
        load_park1 = ~pop & in_taken;
        park_count_next = 2'd1 + {1'b0, in_taken} - {1'b0, pop};
      end
      default: begin
        load_park0 = pop;
        park0_next = park[1];
        park0_config_next = park_config[1];
        park_count_next = pop ? 2'd1 : 2'd2;
      end
    endcase
  end

  rc_clock_gate u_gate_park (
    .clk         (clk),
    .enable      (load_park0 | load_park1 | reset),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always_ff @(posedge park_clk) begin
    if (reset) begin
      park[0] <= '0;
      park[1] <= '0;
      park_config[0] <= '0;
      park_config[1] <= '0;
    end else begin
      if (load_park0) begin
        park[0] <= park0_next;
        park_config[0] <= park0_config_next;
      end
      if (load_park1) begin
        park[1] <= park1_next;
        park_config[1] <= cfg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_count <= 2'd0;
    end else begin
      park_count <= park_count_next;
    end
  end

  // block start and beat count
  logic [6:0] beats_last;
  assign beats_last = 7'((8'd2 << (3'(candidate.hdr[rc_pkg::HDR_WIDTH_LSB +: 2]) + 3'(candidate.hdr[rc_pkg::HDR_HEIGHT_LSB +: 2]))) - 8'd1);

  logic       fill_active_next;
  logic       fill_bank_next;
  logic [6:0] fill_count_next;
  logic [6:0] fill_last_next;
  logic [1:0] bank_full_next;

  always_comb begin
    fill_active_next = fill_active;
    fill_bank_next = fill_bank;
    fill_count_next = fill_count;
    fill_last_next = fill_last;
    bank_full_next = bank_full;
    if (read_enable & read_last) begin
      bank_full_next[read_bank] = 1'b0;
    end
    if (pop & candidate.first) begin
      fill_active_next = 1'b1;
      fill_count_next = 7'd1;
      fill_last_next = beats_last;
    end else if (pop & fill_active) begin
      fill_count_next = fill_count + 7'd1;
      if (fill_count == fill_last) begin
        fill_active_next = 1'b0;
        fill_bank_next = ~fill_bank;
        bank_full_next[fill_bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_active <= 1'b0;
      fill_bank <= 1'b0;
      fill_count <= 7'd0;
      fill_last <= 7'd0;
      bank_full <= 2'b00;
      bank_start <= 2'b00;
    end else begin
      fill_active <= fill_active_next;
      fill_bank <= fill_bank_next;
      fill_count <= fill_count_next;
      fill_last <= fill_last_next;
      bank_full <= bank_full_next;
      bank_start <= 2'b00;
      if (pop & candidate.first) begin
        bank_start[fill_bank] <= 1'b1;
      end
    end
  end

  // block meta, sampled at the first beat
  logic [1:0] meta_clk;

  for (genvar b = 0; b < 2; b++) begin : g_meta
    rc_clock_gate u_gate_meta (
      .clk         (clk),
      .enable      ((pop & candidate.first & (fill_bank == 1'(b))) | reset),
      .test_enable (scan_en),
      .gated_clk   (meta_clk[b])
    );

    rc_pkg::block_meta_t meta;

    always_ff @(posedge meta_clk[b]) begin
      if (reset) begin
        meta <= '0;
      end else begin
        meta <= apply_config(candidate.hdr, candidate_config);
      end
    end

    assign bank_meta[b] = meta;
  end

  // ready for the cycle after next
  // a new block may take a bank whose second-to-last read is issued now. If a
  // hold delays that bank's last read, the first beats wait in the park.
  logic new_bank;
  logic new_bank_free;
  logic more_beats;
  logic ready_next;
  assign more_beats = fill_active_next & (fill_count_next < fill_last_next);
  assign new_bank = fill_active_next ? ~fill_bank_next : fill_bank_next;
  assign new_bank_free = ~bank_full_next[new_bank] | (read_enable & read_next_last & (read_bank == new_bank));
  assign ready_next = cfg_valid & (park_count_next == 2'd0) & (more_beats | new_bank_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= ready_next;
    end
  end

  // banks of two macros, four samples each
  logic [63:0] write_low;
  logic [63:0] write_high;
  logic [1:0][1:0][63:0] bank_read;
  logic read_select;

  for (genvar i = 0; i < 4; i++) begin : g_pack
    assign write_low[16 * i +: 16] = {5'd0, candidate.data[11 * i +: 11]};
    assign write_high[16 * i +: 16] = {5'd0, candidate.data[11 * (i + 4) +: 11]};
  end

  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][6:0] bank_address;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_enable & (fill_bank == 1'(b));
    assign bank_enable[b] = bank_write[b] | (read_enable & (read_bank == 1'(b)));
    assign bank_address[b] = bank_write[b] ? write_address : read_address;
  end

  rc_sram u_sram_b0h0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_low),
    .read_data  (bank_read[0][0])
  );

  rc_sram u_sram_b0h1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_high),
    .read_data  (bank_read[0][1])
  );

  rc_sram u_sram_b1h0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_low),
    .read_data  (bank_read[1][0])
  );

  rc_sram u_sram_b1h1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_high),
    .read_data  (bank_read[1][1])
  );

  // read data from the bank read last
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= 1'b0;
    end else if (read_enable) begin
      read_select <= read_bank;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_unpack
    assign read_data[i] = bank_read[read_select][0][16 * i +: 11];
    assign read_data[i + 4] = bank_read[read_select][1][16 * i +: 11];
  end

endmodule
