// Register stage on both write buses and both link-write buses for the far banks 2 and 3. The
// banks of the west half take the buses straight from steering, and these registers drive the
// east half a cycle later, so each half of the north strip carries one wire a bit. Steering keeps
// its own copy of the write enables held here and counts the cells in them as still on their way.
// A link write only has to land before its write-done strobe, which comes from the bank itself.
module dbm_wr_stage
  import dbm_pkg::INDEX_BITS,
         dbm_pkg::TAG_BITS,
         dbm_pkg::ADDR_BITS,
         dbm_pkg::CELL_BITS;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // write buses from steering, enables of banks 2 and 3
  input  logic [1:0]            in0_en,
  input  logic [INDEX_BITS-1:0] in0_index,
  input  logic [TAG_BITS-1:0]   in0_tag,
  input  logic [CELL_BITS-1:0]  in0_data,
  input  logic [1:0]            in1_en,
  input  logic [INDEX_BITS-1:0] in1_index,
  input  logic [TAG_BITS-1:0]   in1_tag,
  input  logic [CELL_BITS-1:0]  in1_data,

  // link writes from steering, enables of banks 2 and 3
  input  logic [1:0]            in_lk0_en,
  input  logic [INDEX_BITS-1:0] in_lk0_index,
  input  logic [ADDR_BITS-1:0]  in_lk0_link,
  input  logic [TAG_BITS-1:0]   in_lk0_tag,
  input  logic [1:0]            in_lk1_en,
  input  logic [INDEX_BITS-1:0] in_lk1_index,
  input  logic [ADDR_BITS-1:0]  in_lk1_link,
  input  logic [TAG_BITS-1:0]   in_lk1_tag,

  // write buses to banks 2 and 3
  output logic [1:0]            wr0_en,
  output logic [INDEX_BITS-1:0] wr0_index,
  output logic [TAG_BITS-1:0]   wr0_tag,
  output logic [CELL_BITS-1:0]  wr0_data,
  output logic [1:0]            wr1_en,
  output logic [INDEX_BITS-1:0] wr1_index,
  output logic [TAG_BITS-1:0]   wr1_tag,
  output logic [CELL_BITS-1:0]  wr1_data,

  // link writes to banks 2 and 3
  output logic [1:0]            lk0_en,
  output logic [INDEX_BITS-1:0] lk0_index,
  output logic [ADDR_BITS-1:0]  lk0_link,
  output logic [TAG_BITS-1:0]   lk0_tag,
  output logic [1:0]            lk1_en,
  output logic [INDEX_BITS-1:0] lk1_index,
  output logic [ADDR_BITS-1:0]  lk1_link,
  output logic [TAG_BITS-1:0]   lk1_tag
);

  // enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr0_en <= '0;
      wr1_en <= '0;
      lk0_en <= '0;
      lk1_en <= '0;
    end else begin
      wr0_en <= in0_en;
      wr1_en <= in1_en;
      lk0_en <= in_lk0_en;
      lk1_en <= in_lk1_en;
    end
  end

  // Index, tag and data load in every cycle, as the steering registers do, so a cell for banks 0
  // and 1 passes through here too and is never seen. The flops have an inverted output alone, and
  // a third register between the ingress pins and a bank cannot keep the polarity without one
  // inverter a bit. The registers hold the bus as it comes, and the inverter after each of them
  // drives the east half of the bus.
  always_ff @(posedge clk) begin
    wr0_index <= in0_index;
    wr0_tag   <= in0_tag;
    wr0_data  <= in0_data;
    wr1_index <= in1_index;
    wr1_tag   <= in1_tag;
    wr1_data  <= in1_data;
    lk0_index <= in_lk0_index;
    lk0_link  <= in_lk0_link;
    lk0_tag   <= in_lk0_tag;
    lk1_index <= in_lk1_index;
    lk1_link  <= in_lk1_link;
    lk1_tag   <= in_lk1_tag;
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

  // A far bank has up to four cells on their way, two here and two in the steering registers, and
  // each holds its own index from the bank's queue.
  logic [1:0] index_clash;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      index_clash[b] = (wr0_en[b] && wr1_en[b] && wr0_index == wr1_index)
                     || (in0_en[b] && in1_en[b] && in0_index == in1_index)
                     || (wr0_en[b] && in0_en[b] && wr0_index == in0_index)
                     || (wr0_en[b] && in1_en[b] && wr0_index == in1_index)
                     || (wr1_en[b] && in0_en[b] && wr1_index == in0_index)
                     || (wr1_en[b] && in1_en[b] && wr1_index == in1_index);
    end
  end

  index_in_flight_twice: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    index_clash == '0);

endmodule
