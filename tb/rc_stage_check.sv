package rc_stage_check_pkg;
  int     units = 0;
  longint cycles = 0;
  int     broken = 0;
  bit     reported = 1'b0;
endpackage

// bound into every decision unit's pipeline by the bound checks only: a stage is valid exactly when a sample
// that entered the unit has reached it
module rc_stage_check (
  input logic       clk,
  input logic       reset,
  input logic       hold,
  input logic       sample_active,
  input logic [7:1] active
);

  import rc_stage_check_pkg::*;

  logic [7:1] entered;

  initial begin
    units++;
  end

  always @(posedge clk) begin
    if (reset) begin
      entered <= '0;
    end else begin
      cycles++;
      if (active != entered) begin
        broken++;
        $error("STAGE: stage valids %b in %m, where samples entered %b", active, entered);
      end
      if (!hold) begin
        entered <= {entered[6:1], sample_active};
      end
    end
  end

  // the package's totals, once
  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("stage valids: %0d units, %0d unit cycles checked, %0d broken", units, cycles, broken);
    end
  end

endmodule

bind rc_decision_pipe rc_stage_check u_stage_check (
  .clk           (clk),
  .reset         (reset),
  .hold          (hold),
  .sample_active (sample_active),
  .active        (active)
);
