// Refill reads of one group of four descriptor SRAMs (banks 0 and 1, or banks 2 and 3). One queue
// wins the group's read each cycle, starting from a priority pointer that moves on every cycle.
// The data comes back in the next cycle, where a tail-link write that was still waiting when the
// read was issued replaces the next field, because the SRAM returned the word without it.
module dbm_qmgr_fetch
  import dbm_pkg::ADDR_BITS, dbm_pkg::NUM_QUEUES, dbm_pkg::addr_t, dbm_pkg::desc_t;
#(
  parameter int NUM_WRITERS = 3
)(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // requests of the queues whose refill address lies in this group
  input  logic [NUM_QUEUES-1:0]                request,
  input  addr_t [NUM_QUEUES-1:0]               address,
  input  logic [NUM_QUEUES-1:0]                first_mask,
  output logic [NUM_QUEUES-1:0]                grant,

  // read ports of the group's SRAMs
  output logic [3:0]                           read_enable,
  output logic [6:0]                           read_addr,
  input  logic [3:0][63:0]                     read_data,

  // tail-link writes as they stood in the read cycle
  input  logic [NUM_WRITERS-1:0]               link_valid,
  input  addr_t [NUM_WRITERS-1:0]              link_addr,
  input  addr_t [NUM_WRITERS-1:0]              link_next,

  output desc_t                                refill_desc
);

  // lowest set bit, by a prefix OR
  function automatic logic [NUM_QUEUES-1:0] lowest(input logic [NUM_QUEUES-1:0] bits);
    logic [NUM_QUEUES-1:0] below;
    below = {bits[NUM_QUEUES-2:0], 1'b0};
    for (int shift = 1; shift < NUM_QUEUES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  logic [NUM_QUEUES-1:0] upper;
  addr_t                 chosen;
  logic [3:0]            landing_sram;
  addr_t                 landing_addr;
  logic [63:0]           word;
  logic [NUM_WRITERS-1:0] link_hit;
  addr_t                 link_word;

  // arbitration
  assign upper = request & first_mask;
  assign grant = (|upper) ? lowest(upper) : lowest(request);

  always_comb begin
    chosen = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      chosen = chosen | (address[q] & {ADDR_BITS{grant[q]}});
    end
  end

  // the SRAM is decoded before the grant, off the arbitration path
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_enable[j] = 1'b0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        read_enable[j] = read_enable[j] | (grant[q] & (address[q][8:7] == 2'(j)));
      end
    end
  end
  assign read_addr = chosen[6:0];

  // landing
  always_ff @(posedge clk) begin
    landing_sram <= read_enable;
    landing_addr <= chosen;
  end

  always_comb begin
    word = '0;
    for (int j = 0; j < 4; j++) begin
      word = word | (read_data[j] & {64{landing_sram[j]}});
    end
  end

  always_comb begin
    link_word = '0;
    for (int s = 0; s < NUM_WRITERS; s++) begin
      link_hit[s] = link_valid[s] && (link_addr[s] == landing_addr);
      link_word = link_word | (link_next[s] & {ADDR_BITS{link_hit[s]}});
    end
  end

  always_comb begin
    refill_desc = desc_t'(word);
    if (|link_hit) begin
      refill_desc.next = link_word;
    end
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

  // a waiting link write per word at most
  one_link_per_word: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    (link_hit & (link_hit - NUM_WRITERS'(1))) == '0);

endmodule
