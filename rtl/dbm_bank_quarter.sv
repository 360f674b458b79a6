// One 128-bit quarter of a bank: write-buffer data, cell SRAM, read and output registers.
// Every register here is on a gated clock, so none needs a hold multiplexer.
module dbm_bank_quarter
  import dbm_pkg::INDEX_BITS;
#(
  parameter int WB_DEPTH = dbm_pkg::WB_DEPTH
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // write capture
  input  logic [127:0]          wr0_data,
  input  logic [127:0]          wr1_data,
  input  logic [WB_DEPTH-1:0]   load0,
  input  logic [WB_DEPTH-1:0]   load1,

  // SRAM access
  input  logic [WB_DEPTH-1:0]   oldest,
  input  logic                  pending,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic                  rd_en,
  input  logic [INDEX_BITS-1:0] rd_index,

  // read pipeline
  input  logic                  read_load,
  output logic [127:0]          read_data,
  input  logic                  out_load,
  input  logic [127:0]          out_data,
  output logic [127:0]          rd_data
);

  // write-buffer entries
  logic [127:0] entry_data [WB_DEPTH];

  for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    dbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load0[e] | load1[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load1[e]) begin
        data_q <= wr1_data;
      end else begin
        data_q <= wr0_data;
      end
    end

    assign entry_data[e] = data_q;
  end

  // oldest entry to the SRAM
  logic [127:0] write_data;

  always_comb begin
    write_data = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      write_data = write_data | ({128{oldest[e]}} & entry_data[e]);
    end
  end

  // cell SRAM, read first
  // The read index goes to the address pins through this multiplexer alone, because the
  // link loop of the dequeue engines has no cycle to spare for a register here.
  logic                  sram_ce;
  logic                  sram_we;
  logic [INDEX_BITS-1:0] sram_addr;
  logic [127:0]          sram_rdata;

  assign sram_ce   = rd_en | pending;
  assign sram_we   = ~rd_en;
  assign sram_addr = rd_en ? rd_index : write_index;

  dbm_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

  // bank read register
  logic         read_clk;
  logic [127:0] read_q;

  dbm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= sram_rdata;
  end

  assign read_data = read_q;

  // bank output register
  logic         out_clk;
  logic [127:0] out_q;

  dbm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_data;
  end

  assign rd_data = out_q;

endmodule
