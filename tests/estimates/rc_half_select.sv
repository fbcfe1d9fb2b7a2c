module rc_half_select (
  input  logic                                  half,
  input  rc_pkg::table_t [1:0]                  tables,
  output logic [rc_pkg::NUM_CTX-1:0][1:0][19:0] scaled,
  output logic [rc_pkg::NUM_CTX-1:0][1:0][8:0]  bits,
  output logic [rc_lane_pkg::BYPASS_CLASSES-1:0][20:0] bypass
);

  import rc_lane_pkg::*;

  rc_pkg::table_t selected;

  assign selected = tables[half];
  assign scaled = selected.scaled;
  assign bits = selected.bits;

  // only the bin counts that a bypass class reads
  for (genvar i = 0; i < BYPASS_CLASSES; i++) begin : g_bypass
    assign bypass[i] = selected.bypass[bypass_count(i)];
  end

endmodule
