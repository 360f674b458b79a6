// Write-buffer control and bank arbiter. Cells from both write buses are captured in arrival
// order into a ring of WB_DEPTH entries, and the oldest entry is written to the cell SRAMs in
// every cycle without a read. Reads come first, but no entry waits more than 16 cycles: rd_block
// reserves a write slot two cycles ahead whenever the entries near that limit outnumber the
// slots already reserved.
module dbm_bank_wbuf
  import dbm_pkg::INDEX_BITS, dbm_pkg::TAG_BITS;
#(
  parameter int WB_DEPTH = dbm_pkg::WB_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // write buses
  input  logic                  wr0_en,
  input  logic [INDEX_BITS-1:0] wr0_index,
  input  logic [TAG_BITS-1:0]   wr0_tag,
  input  logic                  wr1_en,
  input  logic [INDEX_BITS-1:0] wr1_index,
  input  logic [TAG_BITS-1:0]   wr1_tag,

  // read command
  input  logic                  rd_en,
  input  logic                  rd_link_en,
  input  logic                  rd_free,
  input  logic [INDEX_BITS-1:0] rd_index,

  // entry loads and SRAM write
  output logic [WB_DEPTH-1:0]   load0,
  output logic [WB_DEPTH-1:0]   load1,
  output logic [WB_DEPTH-1:0]   oldest,
  output logic                  pending,
  output logic [INDEX_BITS-1:0] write_index,

  // status to the top
  output logic                  wr_done,
  output logic                  wr_done_port,
  output logic [TAG_BITS-1:0]   wr_done_tag,
  output logic [2:0]            wb_free,
  output logic                  rd_block
);

  localparam int WAIT_BITS  = 4;
  localparam int WAIT_LIMIT = 16;

  // entry state
  logic [WB_DEPTH-1:0]                 valid_q;
  logic [WB_DEPTH-1:0]                 head_q;
  logic [WB_DEPTH-1:0]                 tail_q;
  logic [WB_DEPTH-1:0][INDEX_BITS-1:0] index_q;
  logic [WB_DEPTH-1:0][TAG_BITS-1:0]   tag_q;
  logic [WB_DEPTH-1:0]                 port_q;
  logic [WB_DEPTH-1:0][WAIT_BITS-1:0]  wait_q;

  // status registers
  logic [2:0]          free_q;
  logic                block_q;
  logic                done_q;
  logic                done_port_q;
  logic [TAG_BITS-1:0] done_tag_q;

  // capture into the tail of the ring, bus 0 first
  logic [WB_DEPTH-1:0] tail_second;
  logic [WB_DEPTH-1:0] tail_third;
  logic [WB_DEPTH-1:0] tail_next;

  assign tail_second = {tail_q[WB_DEPTH-2:0], tail_q[WB_DEPTH-1]};
  assign tail_third  = {tail_second[WB_DEPTH-2:0], tail_second[WB_DEPTH-1]};

  assign load0 = {WB_DEPTH{wr0_en}} & tail_q;
  assign load1 = {WB_DEPTH{wr1_en}} & (wr0_en ? tail_second : tail_q);

  always_comb begin
    case ({wr1_en, wr0_en})
      2'b11:   tail_next = tail_third;
      2'b01:   tail_next = tail_second;
      2'b10:   tail_next = tail_second;
      default: tail_next = tail_q;
    endcase
  end

  // SRAM write from the head in any cycle without a read
  logic                write_now;
  logic [WB_DEPTH-1:0] written;
  logic [WB_DEPTH-1:0] head_next;

  assign pending   = |valid_q;
  assign write_now = pending & ~rd_en;
  assign written   = {WB_DEPTH{write_now}} & head_q;
  assign oldest    = head_q;
  assign head_next = write_now ? {head_q[WB_DEPTH-2:0], head_q[WB_DEPTH-1]} : head_q;

  always_comb begin
    write_index = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      write_index = write_index | ({INDEX_BITS{head_q[e]}} & index_q[e]);
    end
  end

  // write slot reservation
  // An entry that has waited w cycles must be written within 16 - w cycles. rd_block reserves
  // the slot two cycles ahead whenever, for some look-ahead j, more entries fall due within
  // j + 2 cycles than the slot already reserved and the j later ones can take. The head written
  // in this cycle is taken off by comparing against one more slot, which keeps rd_en out of the
  // counting.
  logic [WB_DEPTH-1:0] need_before_write;
  logic [WB_DEPTH-1:0] need_after_write;
  logic                block_next;

  always_comb begin
    for (int j = 0; j < WB_DEPTH; j++) begin
      int near_count;
      near_count = 0;
      for (int e = 0; e < WB_DEPTH; e++) begin
        if (valid_q[e] && int'(wait_q[e]) >= WAIT_LIMIT - 2 - j) begin
          near_count = near_count + 1;
        end
      end
      need_before_write[j] = near_count > j + int'(block_q);
      need_after_write[j]  = near_count > j + 1 + int'(block_q);
    end
  end

  assign block_next = write_now ? |need_after_write : |need_before_write;

  // done strobe, tag and port of the written entry, zero in other cycles
  logic                done_port_next;
  logic [TAG_BITS-1:0] done_tag_next;

  always_comb begin
    done_port_next = 1'b0;
    done_tag_next  = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      done_port_next = done_port_next | (written[e] & port_q[e]);
      done_tag_next  = done_tag_next | ({TAG_BITS{written[e]}} & tag_q[e]);
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      head_q  <= WB_DEPTH'(1);
      tail_q  <= WB_DEPTH'(1);
      free_q  <= 3'(WB_DEPTH);
      block_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      valid_q <= (valid_q & ~written) | load0 | load1;
      head_q  <= head_next;
      tail_q  <= tail_next;
      free_q  <= free_q + 3'(write_now) - 3'(wr0_en) - 3'(wr1_en);
      block_q <= block_next;
      done_q  <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    done_port_q <= done_port_next;
    done_tag_q  <= done_tag_next;
  end

  // entry fields and wait counters
  // A wait counter clears while its entry is empty, so it reads 0 in the entry's first cycle
  // without depending on the late write enables.
  always_ff @(posedge clk) begin
    for (int e = 0; e < WB_DEPTH; e++) begin
      if (load1[e]) begin
        index_q[e] <= wr1_index;
        tag_q[e]   <= wr1_tag;
        port_q[e]  <= 1'b1;
      end else if (load0[e]) begin
        index_q[e] <= wr0_index;
        tag_q[e]   <= wr0_tag;
        port_q[e]  <= 1'b0;
      end
      if (!valid_q[e]) begin
        wait_q[e] <= '0;
      end else if (wait_q[e] != '1) begin
        wait_q[e] <= wait_q[e] + 1'b1;
      end
    end
  end

  assign wr_done      = done_q;
  assign wr_done_port = done_port_q;
  assign wr_done_tag  = done_tag_q;
  assign wb_free      = free_q;
  assign rd_block     = block_q;

  // protocol checks
  logic       buffer_hit;
  logic [2:0] empty_count;

  always_comb begin
    buffer_hit = (wr0_en && wr0_index == rd_index) || (wr1_en && wr1_index == rd_index);
    for (int e = 0; e < WB_DEPTH; e++) begin
      buffer_hit = buffer_hit || (valid_q[e] && index_q[e] == rd_index);
    end
  end

  always_comb begin
    empty_count = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      empty_count = empty_count + 3'(!valid_q[e]);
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

  write_buffer_overflow: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    3'(wr0_en) + 3'(wr1_en) <= free_q);

  free_count_consistent: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    free_q == empty_count);

  read_in_reserved_cycle: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    rd_block |=> !rd_en);

  access_to_buffered_cell: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    !((rd_en || rd_link_en || rd_free) && buffer_hit));

endmodule
