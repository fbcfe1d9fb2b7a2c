module rc_decision_pipe (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        hold,

  input  logic                        sample_active,
  input  logic [21:0]                 sample_dist0,
  input  logic [21:0]                 sample_dist1,
  input  logic [3:0]                  choice_bits,
  input  logic                        across_decision,

  output logic [7:1]                  stage_clock,
  output logic [7:1]                  active,
  output rc_lane_pkg::delta_t         stage2_delta,
  output rc_lane_pkg::delta_t         stage3_delta,
  output logic                        decision,
  output rc_lane_pkg::delta_t         distortion_step
);

  import rc_lane_pkg::*;

  // stage valids, ungated
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
    end else if (!hold) begin
      active <= {active[6:1], sample_active};
    end
  end

  // one clock gate per stage, opened by the data that enters it
  logic [7:1] stage_enable;

  assign stage_enable = {active[6:1], sample_active};

  for (genvar i = 1; i < 8; i++) begin : g_gate
    rc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_enable[i] & ~hold) | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[i])
    );
  end

  // distortion step, taken before the input register
  delta_t input_delta;
  delta_t stage4_delta;

  always_ff @(posedge stage_clock[1]) begin
    if (reset) begin
      input_delta <= '0;
    end else begin
      input_delta <= delta_t'({1'b0, sample_dist1}) - delta_t'({1'b0, sample_dist0});
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    if (reset) begin
      stage2_delta <= '0;
    end else begin
      stage2_delta <= input_delta;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    if (reset) begin
      stage3_delta <= '0;
    end else begin
      stage3_delta <= stage2_delta;
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    if (reset) begin
      stage4_delta <= '0;
    end else begin
      stage4_delta <= stage3_delta;
    end
  end

  // the recurrence, selected by the own previous choice and unit k - 1's
  logic choice;

  assign choice = choice_bits[{decision, across_decision}];

  always_ff @(posedge stage_clock[5]) begin
    if (reset) begin
      decision <= 1'b0;
    end else begin
      decision <= choice;
    end
  end

  // The column distortion chain takes the step beside the decision register,
  // so the step is not carried to the decided stage.
  assign distortion_step = (active[4] & choice) ? stage4_delta : '0;

endmodule
