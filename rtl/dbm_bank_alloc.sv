// Free-cell bitmap and the queue of pre-allocated cell indices that the bank advertises. The
// search is split in two stages: a registered choice of a 64-cell group that holds a free cell,
// then the lowest free cell of that group, which moves into the queue in the same cycle. The
// next group is chosen knowing which cell this cycle takes, so the queue gains one index every
// cycle while it has room and free cells remain.
module dbm_bank_alloc
  import dbm_pkg::INDEX_BITS, dbm_pkg::ALLOC_DEPTH;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // pops by the write buses
  input  logic                               wr0_en,
  input  logic [INDEX_BITS-1:0]              wr0_index,
  input  logic                               wr1_en,
  input  logic [INDEX_BITS-1:0]              wr1_index,

  // frees
  input  logic                               rd_free,
  input  logic [INDEX_BITS-1:0]              rd_index,

  // advertised indices
  output logic [ALLOC_DEPTH*INDEX_BITS-1:0]  alloc_index,
  output logic [2:0]                         alloc_count,
  output logic [8:0]                         alloc_free
);

  localparam int NUM_CELLS  = 1 << INDEX_BITS;
  localparam int GROUP_SIZE = 64;
  localparam int NUM_GROUPS = NUM_CELLS / GROUP_SIZE;

  // lowest set bit of a 64-bit word, by a tree of pairs in which the lower half wins
  function automatic logic [5:0] first_set(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE-1:0]      found;
    logic [GROUP_SIZE-1:0][5:0] position;
    found    = bits;
    position = '0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (GROUP_SIZE >> (level + 1)); i++) begin
        position[i] = found[2*i] ? position[2*i] : (position[2*i+1] | (6'd1 << level));
        found[i]    = found[2*i] | found[2*i+1];
      end
    end
    return position[0];
  endfunction

  // two or more bits set, by the same tree
  function automatic logic several_set(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE-1:0] one;
    logic [GROUP_SIZE-1:0] two;
    one = bits;
    two = '0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (GROUP_SIZE >> (level + 1)); i++) begin
        two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
        one[i] = one[2*i] | one[2*i+1];
      end
    end
    return two[0];
  endfunction

  // state
  logic [NUM_CELLS-1:0]                    bitmap_q;
  logic [1:0]                              group_q;
  logic                                    group_valid_q;
  logic                                    free_q;
  logic [INDEX_BITS-1:0]                   free_index_q;
  logic [ALLOC_DEPTH-1:0][INDEX_BITS-1:0]  queue_q;
  logic [2:0]                              count_q;
  logic [8:0]                              total_q;

  // search
  // Every group is searched at once straight from the bitmap, and the registered group choice
  // only selects among the results, so the choice is off the front of the search.
  logic [NUM_GROUPS-1:0]      group_any;
  logic [NUM_GROUPS-1:0]      group_several;
  logic [NUM_GROUPS-1:0][5:0] group_first;
  logic [INDEX_BITS-1:0]      pick_index;
  logic                       push;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_any[g]     = |bitmap_q[g*GROUP_SIZE +: GROUP_SIZE];
      group_several[g] = several_set(bitmap_q[g*GROUP_SIZE +: GROUP_SIZE]);
      group_first[g]   = first_set(bitmap_q[g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  assign pick_index = {group_q, group_first[group_q]};
  assign push       = group_valid_q && count_q < 3'(ALLOC_DEPTH);

  // bitmap update
  logic [NUM_CELLS-1:0] bitmap_next;

  always_comb begin
    for (int i = 0; i < NUM_CELLS; i++) begin
      bitmap_next[i] = bitmap_q[i];
      if (push && pick_index == INDEX_BITS'(i)) begin
        bitmap_next[i] = 1'b0;
      end
      if (free_q && free_index_q == INDEX_BITS'(i)) begin
        bitmap_next[i] = 1'b1;
      end
    end
  end

  // next group choice
  // The group picked from now loses its lowest free cell, so it stays a candidate only when it
  // has two or more.
  logic [NUM_GROUPS-1:0] group_left;
  logic [1:0]            group_next;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (push && group_q == 2'(g)) begin
        group_left[g] = group_several[g];
      end else begin
        group_left[g] = group_any[g];
      end
      if (free_q && free_index_q[7:6] == 2'(g)) begin
        group_left[g] = 1'b1;
      end
    end
    group_next = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (group_left[g]) begin
        group_next = 2'(g);
      end
    end
  end

  // index queue, popped from the head in port order and filled at the tail
  // The queue, its count and the free total are formed for each possible number of pops from
  // registers alone. The write enables arrive late from the top, so they only choose at the end.
  logic [1:0]                                       pops;
  logic [2:0][ALLOC_DEPTH-1:0][INDEX_BITS-1:0]      queue_after;
  logic [2:0][2:0]                                  count_after;
  logic [2:0][8:0]                                  total_after;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < ALLOC_DEPTH; k++) begin
        if (k + p < ALLOC_DEPTH) begin
          queue_after[p][k] = queue_q[k+p];
        end else begin
          queue_after[p][k] = queue_q[k];
        end
        if (push && int'(count_q) == k + p) begin
          queue_after[p][k] = pick_index;
        end
      end
      count_after[p] = count_q + 3'(push) - 3'(p);
      total_after[p] = total_q + 9'(free_q) - 9'(p);
    end
  end

  always_comb begin
    case ({wr1_en, wr0_en})
      2'b11:   pops = 2'd2;
      2'b01:   pops = 2'd1;
      2'b10:   pops = 2'd1;
      default: pops = 2'd0;
    endcase
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_q      <= '1;
      group_q       <= '0;
      group_valid_q <= 1'b1;
      free_q        <= 1'b0;
      queue_q       <= '0;
      count_q       <= '0;
      total_q       <= 9'(NUM_CELLS);
    end else begin
      bitmap_q      <= bitmap_next;
      group_q       <= group_next;
      group_valid_q <= |group_left;
      free_q        <= rd_free;
      queue_q       <= queue_after[pops];
      count_q       <= count_after[pops];
      total_q       <= total_after[pops];
    end
  end

  // Frees wait one cycle in a register, so the index decode to 256 bitmap bits starts from a
  // flop and not from the bank's input pins.
  always_ff @(posedge clk) begin
    free_index_q <= rd_index;
  end

  assign alloc_index = queue_q;
  assign alloc_count = count_q;
  assign alloc_free  = total_q;

  // protocol checks
  logic queued_hit;
  logic free_hit;

  always_comb begin
    queued_hit = 1'b0;
    for (int k = 0; k < ALLOC_DEPTH; k++) begin
      queued_hit = queued_hit || (3'(k) < count_q && queue_q[k] == rd_index);
    end
    free_hit = bitmap_q[rd_index] || queued_hit || (free_q && free_index_q == rd_index);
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

  pop_beyond_count: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    3'(pops) <= count_q);

  pop_out_of_order: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    (!wr0_en || wr0_index == queue_q[0]) &&
    (!wr1_en || wr1_index == (wr0_en ? queue_q[1] : queue_q[0])));

  double_free: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    !(rd_free && free_hit));

endmodule
