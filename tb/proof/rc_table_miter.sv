// the design's table builder beside a renamed copy, from the same inputs in function mode; differ rises in
// any cycle after the first reset in which an output of the two differs
module rc_table_miter (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      hold,
  input  logic                      ctx_valid,
  input  logic [31:0]               ctx_data,
  input  logic                      ctx_last,
  input  logic [1:0]                bank_start,
  input  rc_pkg::block_meta_t [1:0] bank_meta,
  input  logic                      block_start,
  input  logic                      block_bank,
  input  logic [1:0]                half_active,
  output logic                      differ
);

  // every register starts at 0, so the first clock edge resets both copies
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic                 design_ready;
  logic                 mutant_ready;
  logic [1:0]           design_table_ready;
  logic [1:0]           mutant_table_ready;
  logic [1:0]           design_table_half;
  logic [1:0]           mutant_table_half;
  rc_pkg::table_t [1:0] design_tables;
  rc_pkg::table_t [1:0] mutant_tables;

  rc_table u_design (
    .clk         (clk),
    .reset       (reset | ~started),
    .scan_en     (1'b0),
    .hold        (hold),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (design_ready),
    .ctx_data    (ctx_data),
    .ctx_last    (ctx_last),
    .bank_start  (bank_start),
    .bank_meta   (bank_meta),
    .block_start (block_start),
    .block_bank  (block_bank),
    .half_active (half_active),
    .table_ready (design_table_ready),
    .table_half  (design_table_half),
    .tables      (design_tables)
  );

  rc_table_mutant u_mutant (
    .clk         (clk),
    .reset       (reset | ~started),
    .scan_en     (1'b0),
    .hold        (hold),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (mutant_ready),
    .ctx_data    (ctx_data),
    .ctx_last    (ctx_last),
    .bank_start  (bank_start),
    .bank_meta   (bank_meta),
    .block_start (block_start),
    .block_bank  (block_bank),
    .half_active (half_active),
    .table_ready (mutant_table_ready),
    .table_half  (mutant_table_half),
    .tables      (mutant_tables)
  );

  assign differ = started & ({design_ready, design_table_ready, design_table_half, design_tables}
                             != {mutant_ready, mutant_table_ready, mutant_table_half, mutant_tables});

endmodule
