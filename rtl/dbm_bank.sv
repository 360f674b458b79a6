// Bank partition: 256 cells of 64 bytes in four 128-bit SRAM quarters, their links, a free-cell
// bitmap and a write buffer. Both write buses capture straight into the buffer, which drains to
// the SRAMs in cycles without a read. A read leaves through the bank read register, the header
// rewrite and the bank output register, three cycles after its command.
module dbm_bank
  import dbm_pkg::CELL_BITS,
         dbm_pkg::INDEX_BITS,
         dbm_pkg::ADDR_BITS,
         dbm_pkg::TAG_BITS,
         dbm_pkg::ALLOC_DEPTH;
#(
  parameter int WB_DEPTH = dbm_pkg::WB_DEPTH
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out,
  input  logic [5:0]                        cfg_trim_dscp,

  // write bus of ingress port 0
  input  logic                              wr0_en,
  input  logic [INDEX_BITS-1:0]             wr0_index,
  input  logic [TAG_BITS-1:0]               wr0_tag,
  input  logic [CELL_BITS-1:0]              wr0_data,

  // write bus of ingress port 1
  input  logic                              wr1_en,
  input  logic [INDEX_BITS-1:0]             wr1_index,
  input  logic [TAG_BITS-1:0]               wr1_tag,
  input  logic [CELL_BITS-1:0]              wr1_data,

  // write status
  output logic                              wr_done,
  output logic                              wr_done_port,
  output logic [TAG_BITS-1:0]               wr_done_tag,
  output logic [2:0]                        wb_free,
  output logic                              rd_block,

  // link writes
  input  logic                              lk0_en,
  input  logic [INDEX_BITS-1:0]             lk0_index,
  input  logic [ADDR_BITS-1:0]              lk0_link,
  input  logic [TAG_BITS-1:0]               lk0_tag,
  input  logic                              lk1_en,
  input  logic [INDEX_BITS-1:0]             lk1_index,
  input  logic [ADDR_BITS-1:0]              lk1_link,
  input  logic [TAG_BITS-1:0]               lk1_tag,
  output logic                              lk_done,
  output logic                              lk_done_port,
  output logic [TAG_BITS-1:0]               lk_done_tag,

  // allocation
  output logic [ALLOC_DEPTH*INDEX_BITS-1:0] alloc_index,
  output logic [2:0]                        alloc_count,
  output logic [8:0]                        alloc_free,

  // read command
  input  logic                              rd_en,
  input  logic                              rd_link_en,
  input  logic [INDEX_BITS-1:0]             rd_index,
  input  logic                              rd_free,
  input  logic                              rd_rewrite,
  output logic [ADDR_BITS-1:0]              rd_link,
  output logic [CELL_BITS-1:0]              rd_data
);

  localparam int NUM_QUARTERS = 4;
  localparam int QUARTER_BITS = CELL_BITS / NUM_QUARTERS;

  // write buffer and arbiter
  logic [WB_DEPTH-1:0]   load0;
  logic [WB_DEPTH-1:0]   load1;
  logic [WB_DEPTH-1:0]   oldest;
  logic                  pending;
  logic [INDEX_BITS-1:0] write_index;

  dbm_bank_wbuf #(
    .WB_DEPTH (WB_DEPTH)
  ) u_wbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr0_en       (wr0_en),
    .wr0_index    (wr0_index),
    .wr0_tag      (wr0_tag),
    .wr1_en       (wr1_en),
    .wr1_index    (wr1_index),
    .wr1_tag      (wr1_tag),
    .rd_en        (rd_en),
    .rd_link_en   (rd_link_en),
    .rd_free      (rd_free),
    .rd_index     (rd_index),
    .load0        (load0),
    .load1        (load1),
    .oldest       (oldest),
    .pending      (pending),
    .write_index  (write_index),
    .wr_done      (wr_done),
    .wr_done_port (wr_done_port),
    .wr_done_tag  (wr_done_tag),
    .wb_free      (wb_free),
    .rd_block     (rd_block)
  );

  // read pipeline control
  logic       read_s1_q;
  logic       read_s2_q;
  logic       rewrite_s1_q;
  logic       rewrite_s2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s1_q <= 1'b0;
      read_s2_q <= 1'b0;
    end else begin
      read_s1_q <= rd_en;
      read_s2_q <= read_s1_q;
    end
  end

  always_ff @(posedge clk) begin
    rewrite_s1_q <= rd_rewrite;
    rewrite_s2_q <= rewrite_s1_q;
  end

  // cell quarters, one per SRAM slice
  logic [CELL_BITS-1:0] read_cell;
  logic [CELL_BITS-1:0] out_cell;

  for (genvar q = 0; q < NUM_QUARTERS; q++) begin : g_quarter
    dbm_bank_quarter #(
      .WB_DEPTH (WB_DEPTH)
    ) u_quarter (
      .clk         (clk),
      .scan_en     (scan_en),
      .wr0_data    (wr0_data[q*QUARTER_BITS +: QUARTER_BITS]),
      .wr1_data    (wr1_data[q*QUARTER_BITS +: QUARTER_BITS]),
      .load0       (load0),
      .load1       (load1),
      .oldest      (oldest),
      .pending     (pending),
      .write_index (write_index),
      .rd_en       (rd_en),
      .rd_index    (rd_index),
      .read_load   (read_s1_q),
      .read_data   (read_cell[q*QUARTER_BITS +: QUARTER_BITS]),
      .out_load    (read_s2_q),
      .out_data    (out_cell[q*QUARTER_BITS +: QUARTER_BITS]),
      .rd_data     (rd_data[q*QUARTER_BITS +: QUARTER_BITS])
    );
  end

  // header rewrite, cell bytes 14 to 25
  logic [95:0] header_out;

  dbm_bank_rewrite u_rewrite (
    .rewrite    (rewrite_s2_q),
    .dscp       (cfg_trim_dscp),
    .header_in  (read_cell[207:112]),
    .header_out (header_out)
  );

  assign out_cell = {read_cell[CELL_BITS-1:208], header_out, read_cell[111:0]};

  // link store
  dbm_bank_link u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .lk0_en       (lk0_en),
    .lk0_index    (lk0_index),
    .lk0_link     (lk0_link),
    .lk0_tag      (lk0_tag),
    .lk1_en       (lk1_en),
    .lk1_index    (lk1_index),
    .lk1_link     (lk1_link),
    .lk1_tag      (lk1_tag),
    .lk_done      (lk_done),
    .lk_done_port (lk_done_port),
    .lk_done_tag  (lk_done_tag),
    .rd_link_en   (rd_link_en),
    .rd_index     (rd_index),
    .rd_link      (rd_link)
  );

  // free cells and allocation
  dbm_bank_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr0_en      (wr0_en),
    .wr0_index   (wr0_index),
    .wr1_en      (wr1_en),
    .wr1_index   (wr1_index),
    .rd_free     (rd_free),
    .rd_index    (rd_index),
    .alloc_index (alloc_index),
    .alloc_count (alloc_count),
    .alloc_free  (alloc_free)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
