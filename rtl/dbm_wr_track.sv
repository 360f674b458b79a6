// Write tracker of one ingress port. Every admitted packet takes the next slot of an in-order
// table, and the slot number is the tag that its cell and link writes carry to the banks. A slot
// counts the writes issued minus the write-done strobes that return for it, and the oldest packet
// is appended once it is closed and its count is zero, so the packets of one port reach the queue
// manager in arrival order and only when fully written.
module dbm_wr_track
  import dbm_pkg::*;
#(
  parameter logic PORT  = 1'b0,
  parameter int   SLOTS = 1 << TAG_BITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // cell at the steering stage
  input  logic                         sop,
  input  logic                         alloc,
  input  logic                         last_write,
  input  logic                         close,
  input  logic                         dst,
  input  logic [2:0]                   cls,
  input  logic                         lossless,
  input  logic                         ipv4,
  input  logic [TIME_BITS-1:0]         arrival,
  input  logic [COUNT_BITS-1:0]        count,
  input  logic [5:0]                   last_bytes,
  output logic [TAG_BITS-1:0]          tag,
  output logic [TAG_BITS:0]            slots_used,

  // cell and link writes in the write registers, with a copy of the address for each of
  // cells 0, 1 and 2
  input  logic                         wr_issued,
  input  logic                         lk_issued,
  input  logic [TAG_BITS-1:0]          wr_tag,
  input  logic [2:0][ADDR_BITS-1:0]    wr_addr,
  input  logic [2:0]                   wr_position,

  // write-done strobes of all banks, registered
  input  logic [2*NUM_BANKS-1:0]       done_valid,
  input  logic [2*NUM_BANKS-1:0]       done_port,
  input  logic [2*NUM_BANKS-1:0][TAG_BITS-1:0] done_tag,

  // append
  input  logic                         app_ready,
  output logic                         app_valid,
  output logic [3:0]                   app_qid,
  output logic [ADDR_BITS-1:0]         app_head,
  output desc_t                        app_desc
);

  // The writes in flight for one packet are bounded by its port's credits and the link queues
  // of the banks, well below 64.
  localparam int PENDING_BITS = 6;
  localparam int FIELD_BITS   = 4 + 1 + 1 + TIME_BITS;
  localparam int FIRST_BITS   = FIELD_BITS + ADDR_BITS;
  localparam int END_BITS     = COUNT_BITS + 6;

  function automatic logic [TAG_BITS-1:0] next_slot(input logic [TAG_BITS-1:0] slot);
    if (slot == TAG_BITS'(SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // slot pointers
  // newest is the slot of the packet received last, and only that packet can still be open.
  logic [TAG_BITS-1:0] newest;
  logic [TAG_BITS-1:0] oldest;
  logic [TAG_BITS-1:0] free_slot;
  logic [TAG_BITS:0]   used;
  logic                open;
  logic                load;

  assign free_slot  = next_slot(newest);
  assign tag        = sop ? free_slot : newest;
  assign slots_used = used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= TAG_BITS'(SLOTS - 1);
      oldest <= '0;
      used   <= '0;
      open   <= 1'b0;
    end else begin
      if (alloc) begin
        newest <= free_slot;
      end
      if (load) begin
        oldest <= next_slot(oldest);
      end
      used <= used + (TAG_BITS + 1)'(alloc) - (TAG_BITS + 1)'(load);
      if (alloc) begin
        open <= ~close;
      end else if (close) begin
        open <= 1'b0;
      end
    end
  end

  // first-cell fields, a cycle later with the first cell in the write register
  // This copy keeps the slot table off the ingress register and the class decode of admission.
  logic [FIELD_BITS-1:0] first_fields;

  always_ff @(posedge clk) begin
    first_fields <= {dst, cls, lossless, ipv4, arrival};
  end

  // slot table
  // Each field group has its own clock gate and is written once per packet: the end fields from
  // the steering stage, the first-cell fields and the three cell addresses from the write
  // registers a cycle later. The end fields of a first cell may land in a free slot for a packet
  // that admission then drops, which is harmless because the slot stays free.
  logic [FIRST_BITS-1:0] first_in;
  logic [END_BITS-1:0]   end_in;
  logic [FIRST_BITS-1:0] slot_first [SLOTS];
  logic [ADDR_BITS-1:0]  slot_cell1 [SLOTS];
  logic [ADDR_BITS-1:0]  slot_cell2 [SLOTS];
  logic [END_BITS-1:0]   slot_end   [SLOTS];

  assign first_in = {first_fields, wr_addr[0]};
  assign end_in   = {count, last_bytes};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [3:0] load_group;
    logic [3:0] group_clk;

    assign load_group[0] = wr_issued & wr_position[0] & (wr_tag == TAG_BITS'(s));
    assign load_group[1] = wr_issued & wr_position[1] & (wr_tag == TAG_BITS'(s));
    assign load_group[2] = wr_issued & wr_position[2] & (wr_tag == TAG_BITS'(s));
    assign load_group[3] = last_write & (tag == TAG_BITS'(s));

    for (genvar g = 0; g < 4; g++) begin : g_gate
      dbm_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_group[g]),
        .test_enable (scan_en),
        .gclk        (group_clk[g])
      );
    end

    logic [FIRST_BITS-1:0] first_q;
    logic [ADDR_BITS-1:0]  cell1_q;
    logic [ADDR_BITS-1:0]  cell2_q;
    logic [END_BITS-1:0]   end_q;

    always_ff @(posedge group_clk[0]) begin
      first_q <= first_in;
    end

    always_ff @(posedge group_clk[1]) begin
      cell1_q <= wr_addr[1];
    end

    always_ff @(posedge group_clk[2]) begin
      cell2_q <= wr_addr[2];
    end

    always_ff @(posedge group_clk[3]) begin
      end_q <= end_in;
    end

    assign slot_first[s] = first_q;
    assign slot_cell1[s] = cell1_q;
    assign slot_cell2[s] = cell2_q;
    assign slot_end[s]   = end_q;
  end

  // outstanding writes per slot
  // The cell and link writes of one cycle always belong to the open packet, so both count
  // against wr_tag.
  logic [SLOTS-1:0][PENDING_BITS-1:0] pending;
  logic [SLOTS-1:0][1:0]              issued;
  logic [SLOTS-1:0][3:0]              returned;
  logic [2*NUM_BANKS-1:0]             mine;

  always_comb begin
    mine = done_valid & (PORT ? done_port : ~done_port);
    for (int s = 0; s < SLOTS; s++) begin
      issued[s]   = (wr_tag == TAG_BITS'(s)) ? 2'(wr_issued) + 2'(lk_issued) : 2'd0;
      returned[s] = '0;
      for (int d = 0; d < 2 * NUM_BANKS; d++) begin
        returned[s] = returned[s] + 4'(mine[d] && (done_tag[d] == TAG_BITS'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        pending[s] <= pending[s] + PENDING_BITS'(issued[s]) - PENDING_BITS'(returned[s]);
      end
    end
  end

  // append the oldest packet once it is closed and written
  // A write issued for it in this cycle is not in its count yet, so it holds the packet back.
  logic                  oldest_closed;
  logic                  oldest_idle;
  logic [FIRST_BITS-1:0] oldest_first;
  logic [ADDR_BITS-1:0]  oldest_cell1;
  logic [ADDR_BITS-1:0]  oldest_cell2;
  logic [END_BITS-1:0]   oldest_end;

  always_comb begin
    oldest_idle  = 1'b0;
    oldest_first = '0;
    oldest_cell1 = '0;
    oldest_cell2 = '0;
    oldest_end   = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (oldest == TAG_BITS'(s)) begin
        oldest_idle  = pending[s] == '0;
        oldest_first = slot_first[s];
        oldest_cell1 = slot_cell1[s];
        oldest_cell2 = slot_cell2[s];
        oldest_end   = slot_end[s];
      end
    end
    oldest_closed = (oldest != newest) | ~open;
  end

  logic head_ready;

  assign head_ready = (used != '0) && oldest_closed && oldest_idle && !((wr_issued || lk_issued) && (wr_tag == oldest));
  assign load       = head_ready && (!app_valid || app_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
    end else if (load) begin
      app_valid <= 1'b1;
    end else if (app_ready) begin
      app_valid <= 1'b0;
    end
  end

  // append register
  logic                  app_clk;
  logic [FIELD_BITS-1:0] app_meta;
  logic [ADDR_BITS-1:0]  app_cell1;
  logic [ADDR_BITS-1:0]  app_cell2;
  logic [END_BITS-1:0]   app_end;

  dbm_clock_gate u_app_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (app_clk)
  );

  always_ff @(posedge app_clk) begin
    app_meta  <= oldest_first[FIRST_BITS-1 -: FIELD_BITS];
    app_head  <= oldest_first[ADDR_BITS-1:0];
    app_cell1 <= oldest_cell1;
    app_cell2 <= oldest_cell2;
    app_end   <= oldest_end;
  end

  always_comb begin
    app_qid             = app_meta[FIELD_BITS-1 -: 4];
    app_desc            = '0;
    app_desc.cell1      = app_cell1;
    app_desc.cell2      = app_cell2;
    app_desc.count      = app_end[END_BITS-1 -: COUNT_BITS];
    app_desc.last_bytes = app_end[5:0];
    app_desc.cls        = app_meta[FIELD_BITS-2 -: 3];
    app_desc.lossless   = app_meta[TIME_BITS + 1];
    app_desc.in_port    = PORT;
    app_desc.ipv4       = app_meta[TIME_BITS];
    app_desc.arrival    = app_meta[TIME_BITS-1:0];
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

  // The credit gate keeps a slot free for every credit that is out, so a first cell always
  // finds one, and the write counts stay within their width.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(alloc && (used == (TAG_BITS + 1)'(SLOTS)))) else $error("write tracker table full at a first cell");
      assert (!(alloc && open)) else $error("write tracker packet opened inside an open packet");
      for (int s = 0; s < SLOTS; s++) begin
        assert ({1'b0, pending[s]} + (PENDING_BITS + 1)'(issued[s]) >= (PENDING_BITS + 1)'(returned[s])) else $error("write tracker slot %0d returned more writes than it issued", s);
        assert ({1'b0, pending[s]} + (PENDING_BITS + 1)'(issued[s]) < (PENDING_BITS + 1)'(1 << PENDING_BITS)) else $error("write tracker slot %0d count overflow", s);
      end
    end
  end

endmodule
