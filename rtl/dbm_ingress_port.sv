// Ingress port register at the west edge, no logic ahead of it
module dbm_ingress_port
  import dbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [CELL_BITS-1:0] in_data,
  // the reserved meta bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [META_BITS-1:0] in_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 valid,
  output logic [CELL_BITS-1:0] data_n,
  output ig_meta_t             meta
);

  // no cell is taken while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  localparam int KEPT_BITS = META_BITS - 24;

  logic [CELL_BITS-1:0] data;
  logic [KEPT_BITS-1:0] kept;

  always_ff @(posedge clk) begin
    data <= in_data;
    kept <= in_meta[KEPT_BITS-1:0];
  end

  // The flops have an inverted output alone, and the write register holds the data inverted,
  // so the data leaves here inverted and no inverter is needed on either side.
  assign data_n = ~data;
  assign meta   = ig_meta_t'({24'd0, kept});

endmodule
