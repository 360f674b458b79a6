// Link store of a bank: for each cell, the address of the cell three places later in its packet.
// Both ingress ports may send a link in one cycle, and the store takes one masked 16-bit slot
// write a cycle, so writes pass through an eight-entry queue. Link reads go to the store's read
// port directly from the read command pins and land in the bank link register two cycles later.
module dbm_bank_link
  import dbm_pkg::INDEX_BITS,
         dbm_pkg::ADDR_BITS,
         dbm_pkg::TAG_BITS;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // link writes
  input  logic                  lk0_en,
  input  logic [INDEX_BITS-1:0] lk0_index,
  input  logic [ADDR_BITS-1:0]  lk0_link,
  input  logic [TAG_BITS-1:0]   lk0_tag,
  input  logic                  lk1_en,
  input  logic [INDEX_BITS-1:0] lk1_index,
  input  logic [ADDR_BITS-1:0]  lk1_link,
  input  logic [TAG_BITS-1:0]   lk1_tag,
  output logic                  lk_done,
  output logic                  lk_done_port,
  output logic [TAG_BITS-1:0]   lk_done_tag,

  // link reads
  input  logic                  rd_link_en,
  input  logic [INDEX_BITS-1:0] rd_index,
  output logic [ADDR_BITS-1:0]  rd_link
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SLOT_BITS   = 16;

  typedef struct packed {
    logic                  port;
    logic [TAG_BITS-1:0]   tag;
    logic [ADDR_BITS-1:0]  link;
    logic [INDEX_BITS-1:0] index;
  } link_write_t;

  // write queue
  link_write_t [QUEUE_DEPTH-1:0] queue_q;
  logic [2:0]                    write_ptr_q;
  logic [2:0]                    read_ptr_q;
  logic [3:0]                    count_q;

  link_write_t                   head;
  logic                          store_write;
  logic [QUEUE_DEPTH-1:0]        at_tail;
  logic [QUEUE_DEPTH-1:0]        after_tail;
  logic [QUEUE_DEPTH-1:0]        load0;
  logic [QUEUE_DEPTH-1:0]        load1;

  assign head        = queue_q[read_ptr_q];
  assign store_write = count_q != '0;

  // Entry selects are decoded from the write pointer first, so the late link enables only gate
  // them.
  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      at_tail[k]    = write_ptr_q == 3'(k);
      after_tail[k] = write_ptr_q + 3'd1 == 3'(k);
    end
  end

  assign load0 = {QUEUE_DEPTH{lk0_en}} & at_tail;
  assign load1 = {QUEUE_DEPTH{lk1_en}} & (lk0_en ? after_tail : at_tail);

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (load1[k]) begin
        queue_q[k] <= '{port: 1'b1, tag: lk1_tag, link: lk1_link, index: lk1_index};
      end else if (load0[k]) begin
        queue_q[k] <= '{port: 1'b0, tag: lk0_tag, link: lk0_link, index: lk0_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 3'(lk0_en) + 3'(lk1_en);
      read_ptr_q  <= read_ptr_q + 3'(store_write);
      count_q     <= count_q + 4'(lk0_en) + 4'(lk1_en) - 4'(store_write);
    end
  end

  // link store, one 16-bit slot per cell with the link in its low bits
  logic [63:0] store_wdata;
  logic [63:0] store_wmask;
  logic [63:0] store_rdata;

  assign store_wdata = {4{{(SLOT_BITS - ADDR_BITS){1'b0}}, head.link}};
  assign store_wmask = 64'hFFFF << {head.index[1:0], 4'd0};

  dbm_rf_64x64 u_store (
    .clk   (clk),
    .ren   (rd_link_en),
    .raddr (rd_index[7:2]),
    .rdata (store_rdata),
    .wen   (store_write),
    .waddr (head.index[7:2]),
    .wdata (store_wdata),
    .wmask (store_wmask)
  );

  // done strobe
  logic                done_q;
  logic                done_port_q;
  logic [TAG_BITS-1:0] done_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    done_port_q <= store_write & head.port;
    done_tag_q  <= {TAG_BITS{store_write}} & head.tag;
  end

  assign lk_done      = done_q;
  assign lk_done_port = done_port_q;
  assign lk_done_tag  = done_tag_q;

  // bank link register
  logic                 link_read_q;
  logic [1:0]           link_slot_q;
  logic [ADDR_BITS-1:0] link_q;
  logic [ADDR_BITS-1:0] slot_link;

  always_comb begin
    case (link_slot_q)
      2'd0:    slot_link = store_rdata[ADDR_BITS-1:0];
      2'd1:    slot_link = store_rdata[SLOT_BITS +: ADDR_BITS];
      2'd2:    slot_link = store_rdata[2*SLOT_BITS +: ADDR_BITS];
      default: slot_link = store_rdata[3*SLOT_BITS +: ADDR_BITS];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_read_q <= 1'b0;
      link_q      <= '0;
    end else begin
      link_read_q <= rd_link_en;
      if (link_read_q) begin
        link_q <= slot_link;
      end
    end
  end

  always_ff @(posedge clk) begin
    link_slot_q <= rd_index[1:0];
  end

  assign rd_link = link_q;

  // protocol checks
  logic [4:0] count_next;
  logic       pending_hit;

  assign count_next = 5'(count_q) + 5'(lk0_en) + 5'(lk1_en) - 5'(store_write);

  always_comb begin
    pending_hit = (lk0_en && lk0_index == rd_index) || (lk1_en && lk1_index == rd_index);
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      logic [2:0] offset;
      offset      = 3'(k) - read_ptr_q;
      pending_hit = pending_hit || ({1'b0, offset} < count_q && queue_q[k].index == rd_index);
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

  link_queue_overflow: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    count_next <= 5'(QUEUE_DEPTH));

  read_of_pending_link: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    !(rd_link_en && pending_hit));

endmodule
