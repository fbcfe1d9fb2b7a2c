module rc_regs_handshake #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int               SETTLE_CYCLES = 4
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_word,
  input  logic             source_changed,
  output logic             source_synced,
  output logic             source_settled,
  input  logic             target_clk,
  input  logic             target_reset,
  input  logic             target_hold,
  input  logic             target_clear,
  output logic [WIDTH-1:0] target_word,
  output logic             target_valid
);

  function automatic int bits_for(input int value);
    int bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SETTLE_WIDTH = bits_for(SETTLE_CYCLES);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             valid_seen;
  logic [WIDTH-1:0] held_word;

  // source side
  logic                    dirty;
  logic                    settled;
  logic                    start;
  logic [SETTLE_WIDTH-1:0] settle_count;

  rc_sync u_acknowledge_sync (
    .clk      (source_clk),
    .reset    (source_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  rc_sync u_valid_sync (
    .clk      (source_clk),
    .reset    (source_reset),
    .async_in (target_valid),
    .sync_out (valid_seen)
  );

  // After a source reset a request cut short may still be on its way through
  // the target synchronizer. Nothing starts until it has had time to arrive
  // and be acknowledged, and until both synchronizers show the target again.
  assign settled = settle_count == SETTLE_WIDTH'(SETTLE_CYCLES);
  assign start = settled & ~request & ~acknowledge_seen & (dirty | ~valid_seen);
  assign source_synced = settled & ~request & ~dirty & valid_seen;
  assign source_settled = settled;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      settle_count <= '0;
      request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
      dirty <= source_changed | (dirty & ~start);
    end
  end

  // Held word has no reset. It loads only when a handshake starts, so that a
  // source reset never changes it while the target may still capture it.
  always_ff @(posedge source_clk) begin
    if (start) begin
      held_word <= source_word;
    end
  end

  // target side
  rc_sync u_request_sync (
    .clk      (target_clk),
    .reset    (target_reset),
    .async_in (request),
    .sync_out (request_seen)
  );

  // While the source is held in reset the target keeps its word and takes no
  // other. The source's state is unknown until its reset, and a request cut
  // short by it is dropped.
  always_ff @(posedge target_clk) begin
    if (target_reset) begin
      acknowledge <= 1'b0;
      target_valid <= 1'b0;
      target_word <= RESET_VALUE;
    end else if (target_hold) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      if (target_clear) begin
        target_valid <= 1'b0;
        target_word <= RESET_VALUE;
      end else if (request_seen && !acknowledge) begin
        target_valid <= 1'b1;
        target_word <= held_word;
      end
    end
  end

endmodule
