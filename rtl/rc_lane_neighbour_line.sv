module rc_lane_neighbour_line #(
  parameter int ENTRY_WIDTH = rc_lane_pkg::LEVEL_WIDTH,
  // BDPCM keeps {coded value flags, level} and follows unit 0 to its
  // described stage
  parameter bit FOLLOW = 1'b0
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                hold,

  // unit 0 reads at its input stage
  input  logic                                read_sample_active,
  input  logic [4:0]                          read_sample_step,
  input  logic                                read_sample_start,

  // the last unit writes as its decided stage loads
  input  logic                                write_active,
  input  logic                                write_step0,
  input  logic [ENTRY_WIDTH-1:0]              write_entry,

  // the entry as unit 0 reads it at its input stage and at its stage 2,
  // the level at its decided stage and the flags at its described stage
  output logic [ENTRY_WIDTH-1:0]              read_entry,
  output logic [ENTRY_WIDTH-1:0]              stage2_entry,
  output rc_lane_pkg::level_t                 decided_level,
  output logic [1:0]                          described_flags
);

  import rc_lane_pkg::*;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  function automatic logic gate_enable(input logic enable, input logic hold_now, input logic reset_now);
    return (enable & ~hold_now) | reset_now;
  endfunction

  // Steps of a stripe are written in order, so the address counts writes
  // from each step 0 on.
  logic [4:0] write_count;
  logic [4:0] write_address;

  assign write_address = write_step0 ? '0 : write_count + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= '0;
    end else if (write_active && !hold) begin
      write_count <= write_address;
    end
  end

  // last line of the previous stripe, by step
  entry_t store [STEPS];

  for (genvar step = 0; step < STEPS; step++) begin : g_entry
    logic   entry_clock;
    entry_t value;
    rc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable(write_active & (write_address == 5'(step)), hold, reset)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );
    always_ff @(posedge entry_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= write_entry;
      end
    end
    assign store[step] = value;
  end

  // read address of unit 0, and whether its stripe is the block's first
  logic [4:0] read_step;
  logic       first_stripe;
  logic       read_clock;

  rc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (gate_enable(read_sample_active, hold, reset)),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      read_step <= '0;
      first_stripe <= 1'b0;
    end else begin
      read_step <= read_sample_step;
      first_stripe <= (read_sample_step == '0) ? read_sample_start : first_stripe;
    end
  end

  // The read is not registered: at the shortest stripe spacing the entry
  // is written at the edge that starts this cycle.
  assign read_entry = first_stripe ? '0 : store[read_step];

  // copy that moves with unit 0
  if (FOLLOW) begin : g_follow
    localparam int DEPTH = 4;

    logic             read_active;
    logic [DEPTH-1:0] follow_active;
    logic             follow_clock;
    entry_t           follow [DEPTH];
    logic [1:0]       last_flags;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_active <= 1'b0;
        follow_active <= '0;
      end else if (!hold) begin
        read_active <= read_sample_active;
        follow_active <= {follow_active[DEPTH-2:0], read_active};
      end
    end

    rc_clock_gate u_follow_gate (
      .clk         (clk),
      .enable      (gate_enable(read_active | (|follow_active), hold, reset)),
      .test_enable (scan_en),
      .gated_clk   (follow_clock)
    );

    always_ff @(posedge follow_clock) begin
      if (reset) begin
        for (int i = 0; i < DEPTH; i++) begin
          follow[i] <= '0;
        end
        last_flags <= '0;
      end else begin
        follow[0] <= read_entry;
        for (int i = 1; i < DEPTH; i++) begin
          follow[i] <= follow[i-1];
        end
        last_flags <= follow[DEPTH-1][ENTRY_WIDTH-1 -: 2];
      end
    end

    assign stage2_entry = follow[0];
    assign decided_level = follow[DEPTH-1][LEVEL_WIDTH-1:0];
    assign described_flags = last_flags;
  end else begin : g_no_follow
    assign stage2_entry = '0;
    assign decided_level = '0;
    assign described_flags = '0;
  end

endmodule
