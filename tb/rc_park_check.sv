// bound into the residual buffer by the bound checks only: every beat that leaves the input registers or the
// park is the oldest beat taken at the port, unchanged, with its header wherever it starts a block
module rc_park_check (
  input logic         clk,
  input logic         reset,
  input logic         in_taken,
  input logic [129:0] in_beat,
  input logic         pop,
  input logic [129:0] candidate
);

  localparam int FIRST = 129;

  logic [129:0] taken [$];
  logic [129:0] expected;
  int           beats = 0;
  int           parked = 0;
  int           parked_first = 0;
  int           broken = 0;

  always @(posedge clk) begin
    if (reset) begin
      taken.delete();
    end else begin
      if (pop && taken.size() > 0) begin
        parked++;
        parked_first += int'(candidate[FIRST]);
      end
      if (in_taken) begin
        taken.push_back(in_beat);
      end
      if (pop && taken.size() == 0) begin
        broken++;
        $error("PARK: a beat left the residual buffer's input with none taken");
      end else if (pop) begin
        expected = taken.pop_front();
        beats++;
        if (candidate[FIRST] != expected[FIRST] || candidate[87:0] != expected[87:0]
            || (expected[FIRST] && candidate[128:88] != expected[128:88])) begin
          broken++;
          $error("PARK: beat %0d left as %h, taken as %h", beats, candidate, expected);
        end
      end
    end
  end

  final begin
    $display("park: %0d beats checked (%0d from the park, %0d of them first beats), %0d broken", beats, parked,
             parked_first, broken);
  end

endmodule

bind rc_res_buf rc_park_check u_park_check (
  .clk       (clk),
  .reset     (reset),
  .in_taken  (in_taken),
  .in_beat   (in_beat),
  .pop       (pop),
  .candidate (candidate)
);
