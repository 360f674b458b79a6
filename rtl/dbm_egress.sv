// Egress data mux and register of one port
module dbm_egress
  import dbm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_BANKS-1:0]                select,
  input  logic [NUM_BANKS-1:0][CELL_BITS-1:0] rd_data,
  output logic                                out_valid,
  output logic [CELL_BITS-1:0]                out_data
);

  // The select is one-hot with the valid folded in, so the mux is an AND-OR and an idle cycle
  // drives zero data.
  logic [CELL_BITS-1:0] data_next;
  logic                 valid_next;

  always_comb begin
    data_next = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      data_next = data_next | (rd_data[bank] & {CELL_BITS{select[bank]}});
    end
  end

  assign valid_next = |select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= data_next;
  end

endmodule
