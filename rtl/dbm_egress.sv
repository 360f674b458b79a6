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
  // drives zero data. Each half of the south strip picks between its own two banks first.
  logic [CELL_BITS-1:0] west_word;
  logic [CELL_BITS-1:0] east_word;
  logic [CELL_BITS-1:0] data_next;
  logic                 valid_next;

  dbm_egress_half u_west (
    .select  (select[1:0]),
    .rd_data (rd_data[1:0]),
    .word    (west_word)
  );

  dbm_egress_half u_east (
    .select  (select[3:2]),
    .rd_data (rd_data[3:2]),
    .word    (east_word)
  );

  assign data_next = west_word | east_word;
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
