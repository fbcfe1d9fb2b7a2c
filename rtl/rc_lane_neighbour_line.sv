module rc_lane_neighbour_line #(
  // TS keeps {negative, magnitude} of the level. BDPCM keeps the level with
  // {negative, nonzero} of the coded value above it.
  parameter int ENTRY_WIDTH = rc_lane_pkg::LEVEL_WIDTH,
  parameter int CODED_LSB = 0
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                hold,

  // unit 0 reads at its input stage
  input  logic                                read_sample_active,
  input  logic [4:0]                          read_sample_step,
  input  logic [4:0]                          read_sample_line,

  // the last unit writes at its decided stage
  input  logic                                write_sample_active,
  input  logic [4:0]                          write_sample_step,
  input  logic [ENTRY_WIDTH-1:0]              write_entry,

  // the entry as it moves with unit 0
  output logic [rc_lane_pkg::LEVEL_WIDTH-1:0] candidate_entry,
  output logic [ENTRY_WIDTH-1:CODED_LSB]      flag_entry,
  output logic [rc_lane_pkg::LEVEL_WIDTH-1:0] level_entry,
  output logic [ENTRY_WIDTH-1:CODED_LSB]      coded_entry
);

  import rc_lane_pkg::*;

  // input stage to decided stage of a unit
  localparam int WRITE_DEPTH = 7;
  // stages from the read to unit 0's described stage
  localparam int READ_DEPTH = 6;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  function automatic logic gate_enable(input logic enable, input logic hold_now, input logic reset_now);
    return (enable & ~hold_now) | reset_now;
  endfunction

  // step of the last unit, carried to its decided stage
  logic [WRITE_DEPTH-1:0] write_active;
  logic [4:0]             write_step [WRITE_DEPTH];
  logic                   write_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= '0;
    end else if (!hold) begin
      write_active <= {write_active[WRITE_DEPTH-2:0], write_sample_active};
    end
  end

  rc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (gate_enable(write_sample_active | (|write_active[WRITE_DEPTH-2:0]), hold, reset)),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        write_step[i] <= '0;
      end
    end else begin
      write_step[0] <= write_sample_step;
      for (int i = 1; i < WRITE_DEPTH; i++) begin
        write_step[i] <= write_step[i-1];
      end
    end
  end

  // last line of the previous stripe, by step
  entry_t store [STEPS];

  for (genvar step = 0; step < STEPS; step++) begin : g_entry
    logic   entry_clock;
    entry_t value;
    rc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable(write_active[WRITE_DEPTH-1] & (write_step[WRITE_DEPTH-1] == 5'(step)), hold, reset)),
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

  // read address of unit 0
  logic       read_active;
  logic [4:0] read_step;
  logic       first_stripe;
  logic       read_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else if (!hold) begin
      read_active <= read_sample_active;
    end
  end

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
      first_stripe <= read_sample_line == '0;
    end
  end

  // copy that moves with unit 0, zero in the first stripe
  logic [READ_DEPTH-2:0] pipe_active;
  logic                  pipe_clock;
  entry_t                pipe [READ_DEPTH-1];
  logic [ENTRY_WIDTH-1:CODED_LSB] pipe_coded;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_active <= '0;
    end else if (!hold) begin
      pipe_active <= {pipe_active[READ_DEPTH-3:0], read_active};
    end
  end

  rc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (gate_enable(read_active | (|pipe_active), hold, reset)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      for (int i = 0; i < READ_DEPTH - 1; i++) begin
        pipe[i] <= '0;
      end
      pipe_coded <= '0;
    end else begin
      pipe[0] <= first_stripe ? '0 : store[read_step];
      for (int i = 1; i < READ_DEPTH - 1; i++) begin
        pipe[i] <= pipe[i-1];
      end
      pipe_coded <= pipe[READ_DEPTH-2][ENTRY_WIDTH-1:CODED_LSB];
    end
  end

  assign candidate_entry = pipe[0][LEVEL_WIDTH-1:0];
  assign flag_entry = pipe[1][ENTRY_WIDTH-1:CODED_LSB];
  assign level_entry = pipe[4][LEVEL_WIDTH-1:0];
  assign coded_entry = pipe_coded;

endmodule
