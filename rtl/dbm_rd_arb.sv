// Read arbiter and the per-bank issue registers. Each engine asks for one bank a cycle, and when
// both ask for the same bank the engine that lost the previous conflict there wins. A trim link
// read or free takes only a bank that neither engine asks for, and a bank that raised rd_block
// gets no command in the cycle after.
module dbm_rd_arb
  import dbm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // engine requests
  input  logic [NUM_BANKS-1:0]                 req0_bank,
  input  logic [INDEX_BITS-1:0]                req0_index,
  input  logic                                 req0_link,
  input  logic                                 req0_rewrite,
  input  logic [NUM_BANKS-1:0]                 req1_bank,
  input  logic [INDEX_BITS-1:0]                req1_index,
  input  logic                                 req1_link,
  input  logic                                 req1_rewrite,
  output logic [NUM_BANKS-1:0]                 grant0,
  output logic [NUM_BANKS-1:0]                 grant1,

  // banks reserved for a waiting write
  input  logic [NUM_BANKS-1:0]                 rd_block,

  // trim link reads and frees
  input  logic                                 trim_req_valid,
  input  logic [1:0]                           trim_req_bank,
  input  logic [INDEX_BITS-1:0]                trim_req_index,
  input  logic                                 trim_req_link,
  input  logic                                 trim_req_free,
  output logic                                 trim_req_grant,

  // issue registers
  output logic [NUM_BANKS-1:0]                 rd_en,
  output logic [NUM_BANKS-1:0]                 rd_link_en,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_index,
  output logic [NUM_BANKS-1:0]                 rd_free,
  output logic [NUM_BANKS-1:0]                 rd_rewrite
);

  // engine 1 wins the next conflict on the bank
  logic [NUM_BANKS-1:0] prefer1;
  logic [NUM_BANKS-1:0] open;
  logic [NUM_BANKS-1:0] trim_bank;
  logic [NUM_BANKS-1:0] trim_grant;

  assign open = ~rd_block;
  assign grant0 = req0_bank & open & ~(req1_bank & prefer1);
  assign grant1 = req1_bank & open & ~(req0_bank & ~prefer1);

  assign trim_bank = (NUM_BANKS'(1) << trim_req_bank) & {NUM_BANKS{trim_req_valid}};
  assign trim_grant = trim_bank & open & ~req0_bank & ~req1_bank;
  assign trim_req_grant = |trim_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer1 <= '0;
    end else begin
      prefer1 <= prefer1 ^ (req0_bank & req1_bank & open);
    end
  end

  // issue registers drive the bank pins in the next cycle
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] index_next;

  // The index select leaves out rd_block to keep it off the grant's path. A blocked bank gets
  // an index with every enable low.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      index_next[bank] = trim_req_index;
      if (req0_bank[bank] && !(req1_bank[bank] && prefer1[bank])) begin
        index_next[bank] = req0_index;
      end else if (req1_bank[bank]) begin
        index_next[bank] = req1_index;
      end
    end
  end

  // Enables in a flat form: an open bank that either engine asks for is read and freed by one
  // of them, which spares the grant's last gates on the path from the returning link.
  logic [NUM_BANKS-1:0] engine_bank;
  logic [NUM_BANKS-1:0] link_next;

  assign engine_bank = req0_bank | req1_bank;
  assign link_next = (grant0 & {NUM_BANKS{req0_link}})
                   | (grant1 & {NUM_BANKS{req1_link}})
                   | (trim_grant & {NUM_BANKS{trim_req_link}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_link_en <= '0;
      rd_free <= '0;
      rd_rewrite <= '0;
    end else begin
      rd_en <= engine_bank & open;
      rd_link_en <= link_next;
      rd_free <= (engine_bank | (trim_bank & {NUM_BANKS{trim_req_free}})) & open;
      rd_rewrite <= (grant0 & {NUM_BANKS{req0_rewrite}}) | (grant1 & {NUM_BANKS{req1_rewrite}});
    end
  end

  always_ff @(posedge clk) begin
    rd_index <= index_next;
  end

  // one bank a request
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(req0_bank) && $onehot0(req1_bank));

endmodule
