// Read arbiter and the per-bank issue registers. Each engine asks for one bank a cycle, and when
// both ask for the same bank the engine that lost the previous conflict there wins. A trim link
// read or free takes only a bank that neither engine asks for, and a bank that raised rd_block
// gets no command in the cycle after. An engine's request comes in two parts that never both
// ask: the bank of an address it already holds, early, and the bank of the link that returns in
// this cycle, late.
module dbm_rd_arb
  import dbm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // engine requests
  input  logic [NUM_BANKS-1:0]                 req0_head_bank,
  input  logic [NUM_BANKS-1:0]                 req0_link_bank,
  input  logic [INDEX_BITS-1:0]                req0_index,
  input  logic                                 req0_link,
  input  logic                                 req0_rewrite,
  input  logic [NUM_BANKS-1:0]                 req1_head_bank,
  input  logic [NUM_BANKS-1:0]                 req1_link_bank,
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
  logic [NUM_BANKS-1:0] req0_bank;
  logic [NUM_BANKS-1:0] req1_bank;
  logic [NUM_BANKS-1:0] take0;
  logic [NUM_BANKS-1:0] take1;
  logic [NUM_BANKS-1:0] take_trim;

  // who takes each bank, before rd_block
  assign open = ~rd_block;
  assign trim_bank = (NUM_BANKS'(1) << trim_req_bank) & {NUM_BANKS{trim_req_valid}};
  assign req0_bank = req0_head_bank | req0_link_bank;
  assign req1_bank = req1_head_bank | req1_link_bank;
  assign take0 = req0_bank & ~(req1_bank & prefer1);
  assign take1 = req1_bank & ~(req0_bank & ~prefer1);
  assign take_trim = ~req0_bank & ~req1_bank;

  assign grant0 = take0 & open;
  assign grant1 = take1 & open;
  assign trim_req_grant = (take_trim & trim_bank & open) != '0;

  // Each issue value is one AND-OR of the three takers with values that are ready early, so the
  // returning links meet only the takers and this last gate. The index leaves out rd_block to
  // keep it off the request's path, and a blocked bank gets an index with every enable low.
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] index_next;
  logic [NUM_BANKS-1:0]                 link_next;
  logic [NUM_BANKS-1:0]                 rewrite_next;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      index_next[bank] = (req0_index & {INDEX_BITS{take0[bank]}})
                       | (req1_index & {INDEX_BITS{take1[bank]}})
                       | (trim_req_index & {INDEX_BITS{take_trim[bank]}});
      link_next[bank] = (take0[bank] & req0_link & open[bank])
                      | (take1[bank] & req1_link & open[bank])
                      | (take_trim[bank] & trim_bank[bank] & trim_req_link & open[bank]);
      rewrite_next[bank] = (take0[bank] & req0_rewrite & open[bank])
                         | (take1[bank] & req1_rewrite & open[bank]);
    end
  end

  // issue registers drive the bank pins in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer1 <= '0;
      rd_en <= '0;
      rd_link_en <= '0;
      rd_free <= '0;
      rd_rewrite <= '0;
    end else begin
      prefer1 <= prefer1 ^ (req0_bank & req1_bank & open);
      rd_en <= (req0_bank | req1_bank) & open;
      rd_link_en <= link_next;
      rd_free <= (req0_bank | req1_bank | (trim_bank & {NUM_BANKS{trim_req_free}})) & open;
      rd_rewrite <= rewrite_next;
    end
  end

  always_ff @(posedge clk) begin
    rd_index <= index_next;
  end

  // Assertions wait for a reset of two cycles or more, because a random start can give one unit
  // a single reset cycle that its neighbours miss.
  /* verilator lint_off PROCASSINIT */
  bit reset_last_cycle = 1'b0;
  bit checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_last_cycle <= !rst_n;
    if (!rst_n && reset_last_cycle) begin
      checks_on <= 1'b1;
    end
  end

  // one bank a request, and an engine's two parts never both ask
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
                   $onehot0({req0_head_bank, req0_link_bank}) && $onehot0({req1_head_bank, req1_link_bank}));

endmodule
