// bound into the top by the early-win check only: the lanes' words and sums, and the headers that the cost
// unit takes, must keep to the rules that the win order proof assumes of them
module rc_win_contract_check (
  input logic                clk,
  input logic                reset,
  input logic                hold,
  input logic                meta_valid,
  input rc_pkg::block_meta_t meta,
  input logic [2:0]          sum_valid,
  input logic [2:0]          word_valid,
  input logic [2:0]          word_first
);

  localparam int DEPTH = 8;

  // lanes that take part in each block in flight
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

  logic [2:0] queue [DEPTH];
  int         write_pointer;
  int         read_pointer;
  int         in_flight;
  logic       sum_pulse;
  logic [2:0] first_taken;
  logic [2:0] owed;
  logic       summed;
  int         since_sum;
  int         pulses = 0;
  int         partial = 0;
  int         broken = 0;

  assign sum_pulse = sum_valid[0] & ~hold;
  assign first_taken = word_valid & word_first & ~{3{hold}};

  function automatic void complain(string text);
    broken++;
    $error("WIN CONTRACT: %s", text);
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 0;
      read_pointer <= 0;
      in_flight <= 0;
      owed <= '0;
      summed <= 1'b0;
      since_sum <= 0;
    end else begin
      if (sum_valid != 3'b000 && sum_valid != 3'b111) begin
        complain($sformatf("the lanes' sum pulses part (%b)", sum_valid));
      end
      if (sum_pulse && in_flight == 0) begin
        complain("a sum pulse with no header in flight");
      end
      if (meta_valid && !sum_pulse && in_flight == DEPTH) begin
        complain($sformatf("a header with %0d already in flight", DEPTH));
      end
      if (sum_pulse && in_flight > 0 && (owed | first_taken) != queue[read_pointer]) begin
        complain($sformatf("first words taken %b for a block whose lanes are %b", owed | first_taken,
                           queue[read_pointer]));
      end
      if ((first_taken & owed) != 3'b000) begin
        complain($sformatf("a second first word in lanes %b before the sums", first_taken & owed));
      end
      if (first_taken != 3'b000 && summed && since_sum < 3) begin
        complain($sformatf("a first word %0d cycles after the sums of the block ahead", since_sum + 1));
      end

      if (meta_valid) begin
        queue[write_pointer] <= enabled;
        write_pointer <= (write_pointer + 1) % DEPTH;
      end
      if (sum_pulse) begin
        read_pointer <= (read_pointer + 1) % DEPTH;
        pulses++;
        if (in_flight > 0 && queue[read_pointer] != 3'b111) begin
          partial++;
        end
      end
      in_flight <= in_flight + int'(meta_valid) - int'(sum_pulse);
      owed <= sum_pulse ? 3'b000 : owed | first_taken;
      summed <= summed | sum_pulse;
      since_sum <= sum_pulse ? 0 : (since_sum == 3 ? 3 : since_sum + 1);
    end
  end

  final begin
    $display("win contract: %0d sum pulses checked (%0d with a lane out), %0d broken", pulses, partial, broken);
  end

endmodule

bind colusa_rc rc_win_contract_check u_win_contract_check (
  .clk        (clk),
  .reset      (reset),
  .hold       (hold),
  .meta_valid (meta_valid),
  .meta       (meta),
  .sum_valid  (sum_valid),
  .word_valid (word_valid),
  .word_first (word_first)
);
