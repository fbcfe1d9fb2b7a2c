// bound into the table builder by the bound checks only: a build starts in the cycle after its half is free,
// and never while a block in the transpose stage reads the half, within 53 cycles without a stop after
// that, or while a bank's ready table points at it
module rc_half_check (
  input logic       clk,
  input logic       reset,
  input logic       hold,
  input logic [2:0] state,
  input logic       target_half,
  input logic [1:0] half_active,
  input logic [1:0] table_ready,
  input logic [1:0] table_half
);

  localparam logic [2:0] WAIT_HALF = 3'd3;
  localparam logic [2:0] BUILD = 3'd4;
  localparam int LOCK = 53;

  int         lock [2];
  logic [1:0] free;
  logic       waiting;
  logic       was_free;
  logic       half;
  int         builds = 0;
  int         waits = 0;
  int         broken = 0;

  for (genvar h = 0; h < 2; h++) begin : g_free
    assign free[h] = !half_active[h] && lock[h] == 0 && !(table_ready[0] && table_half[0] == 1'(h))
                     && !(table_ready[1] && table_half[1] == 1'(h));
  end

  always @(posedge clk) begin
    if (reset) begin
      lock[0] <= 0;
      lock[1] <= 0;
      waiting <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_active[h]) begin
          lock[h] <= LOCK;
        end else if (!hold && lock[h] != 0) begin
          lock[h] <= lock[h] - 1;
        end
      end
      if (waiting && was_free && state != BUILD) begin
        broken++;
        $error("HALF: the builder still waits on half %0d, which was free", half);
      end
      if (waiting && !was_free && state == BUILD) begin
        broken++;
        $error("HALF: a build of half %0d started while the half was in use", half);
      end
      builds += int'(waiting && state == BUILD);
      waits += int'(state == WAIT_HALF && !free[target_half]);
      waiting <= state == WAIT_HALF;
      was_free <= free[target_half];
      half <= target_half;
    end
  end

  final begin
    $display("table halves: %0d builds checked, %0d cycles waiting on a half in use, %0d broken", builds, waits, broken);
  end

endmodule

bind rc_table rc_half_check u_half_check (
  .clk         (clk),
  .reset       (reset),
  .hold        (hold),
  .state       (state),
  .target_half (target_half),
  .half_active (half_active),
  .table_ready (table_ready),
  .table_half  (table_half)
);
