// Egress pre-mux of one port in one half of the south strip
// Synthesis keeps this module whole, so that the layout finds each half's pre-muxes by instance and
// places them under their own two banks.
(* keep_hierarchy *)
module dbm_egress_half
  import dbm_pkg::*;
(
  input  logic [1:0]                select,
  input  logic [1:0][CELL_BITS-1:0] rd_data,
  output logic [CELL_BITS-1:0]      word
);

  assign word = (rd_data[0] & {CELL_BITS{select[0]}}) | (rd_data[1] & {CELL_BITS{select[1]}});

endmodule
