// Dequeue engine of one egress port. A scheduler request waits in the request register until the
// queue manager takes its pop, and the popped packet's cells are then offered to the read arbiter
// one a cycle: cell 0 from the head, cells 1 and 2 from the descriptor and each later cell from the
// link that the read three cells earlier returns. Known addresses wait in a three-entry address
// queue, so a read that loses arbitration delays its chain by a cycle and drops nothing.
module dbm_deq
  import dbm_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // scheduler
  input  logic                                sch_valid,
  input  logic [2:0]                          sch_qid,
  output logic                                sch_ready,
  output logic                                sch_empty,

  // queue manager
  output logic                                pop_valid,
  output logic [3:0]                          pop_qid,
  input  logic                                pop_grant,
  input  logic                                pop_resp_valid,
  input  logic                                pop_resp_empty,
  input  addr_t                               pop_resp_head,
  input  desc_t                               pop_resp_desc,

  // links from the banks
  input  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] rd_link,

  // arbiter
  output logic [NUM_BANKS-1:0]                req_head_bank,
  output logic [NUM_BANKS-1:0]                req_link_bank,
  output logic [INDEX_BITS-1:0]               req_index,
  output logic                                req_link,
  output logic                                req_rewrite,
  input  logic [NUM_BANKS-1:0]                grant,

  // releases
  output logic                                rel_valid,
  output logic                                rel_lossless,
  output logic                                rel_in_port,
  output logic [2:0]                          rel_cls,

  // egress mux select and egress metadata register
  output logic [NUM_BANKS-1:0]                out_select,
  output logic [META_BITS-1:0]                eg_meta
);

  // packet fields kept while its cells are read
  typedef struct packed {
    logic [COUNT_BITS-1:0] count;
    logic [5:0]            last_bytes;
    logic [2:0]            cls;
    logic                  lossless;
    logic                  trimmed;
    logic                  in_port;
    logic                  ipv4;
    logic [TIME_BITS-1:0]  arrival;
  } info_t;

  // cell metadata carried down the read pipeline, the egress fields without the reserved ones
  typedef struct packed {
    logic [TIME_BITS-1:0]  arrival;
    logic                  in_port;
    logic                  lossless;
    logic                  trimmed;
    logic [COUNT_BITS-1:0] seq;
    logic [COUNT_BITS-1:0] count;
    logic [5:0]            last_bytes;
    logic                  ipv4;
    logic [2:0]            cls;
    logic                  eop;
    logic                  sop;
  } cell_t;

  // address queue entry with its bank decoded
  typedef struct packed {
    logic [NUM_BANKS-1:0]  bank;
    logic [INDEX_BITS-1:0] index;
  } entry_t;

  function automatic entry_t make_entry(input addr_t address);
    entry_t entry;
    entry.bank = NUM_BANKS'(1) << address[ADDR_BITS-1:INDEX_BITS];
    entry.index = address[INDEX_BITS-1:0];
    return entry;
  endfunction

  // occupied entries of the address queue for the first cells of a packet
  function automatic logic [2:0] first_fill(input logic [COUNT_BITS-1:0] count);
    logic [2:0] fill;
    fill = 3'b111;
    if (count == COUNT_BITS'(1)) begin
      fill = 3'b001;
    end else if (count == COUNT_BITS'(2)) begin
      fill = 3'b011;
    end
    return fill;
  endfunction

  // Flags of a cell and of the one after it, from the cells left in the packet counting this one.
  // A cell's link is read when cell i+3 exists.
  typedef struct packed {
    logic last;
    logic link;
    logic following_last;
    logic following_link;
  } flags_t;

  function automatic flags_t count_flags(input logic [COUNT_BITS-1:0] remaining);
    flags_t flags;
    flags.last = remaining == COUNT_BITS'(1);
    flags.link = remaining > COUNT_BITS'(3);
    flags.following_last = remaining == COUNT_BITS'(2);
    flags.following_link = remaining > COUNT_BITS'(4);
    return flags;
  endfunction

  // request register
  logic       request_valid;
  logic [2:0] request_qid;
  logic       ready;
  logic       transfer;
  logic       popped;
  logic       request_next;
  logic       pending_valid;

  // Ready falls with the reset itself, so that no request is taken in the first cycle of a reset,
  // before the register has cleared.
  assign sch_ready = ready & rst_n;
  assign transfer = sch_valid & sch_ready;
  assign pop_valid = request_valid & ~pending_valid;
  assign pop_qid = {PORT, request_qid};
  assign popped = pop_valid & pop_grant;
  assign request_next = transfer | (request_valid & ~popped);

  // The request register takes one request every second cycle, the rate at which the queue
  // manager pops one queue, so ready comes straight from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_qid <= '0;
      ready <= 1'b0;
      sch_empty <= 1'b0;
    end else begin
      request_valid <= request_next;
      ready <= ~request_next;
      if (transfer) begin
        request_qid <= sch_qid;
      end
      sch_empty <= pop_resp_valid & pop_resp_empty;
    end
  end

  // pop response
  logic  response_ok;
  info_t response_info;

  assign response_ok = pop_resp_valid & ~pop_resp_empty;
  assign response_info.count = pop_resp_desc.count;
  assign response_info.last_bytes = pop_resp_desc.last_bytes;
  assign response_info.cls = pop_resp_desc.cls;
  assign response_info.lossless = pop_resp_desc.lossless;
  assign response_info.trimmed = pop_resp_desc.trimmed;
  assign response_info.in_port = pop_resp_desc.in_port;
  assign response_info.ipv4 = pop_resp_desc.ipv4;
  assign response_info.arrival = pop_resp_desc.arrival;

  // Registered state. The cell offered in a cycle stays in it until the next cycle, where the
  // first bank select register tells whether the arbiter granted it. Its flags, and those of the
  // cell after it, are kept ready, so that the offer's enables come from registers through two
  // muxes and no count is compared behind the grant.
  logic                      taken;
  logic                      current_valid;
  info_t                     current_info;
  logic [COUNT_BITS-1:0]     current_seq;
  logic [COUNT_BITS-1:0]     current_remaining;
  flags_t                    current_flags;
  logic                      current_first;
  logic                      current_rewrite;
  entry_t [2:0]              queue;
  logic [2:0]                fill;
  logic                      next_valid;
  addr_t                     next_head;
  addr_t                     next_cell1;
  addr_t                     next_cell2;
  info_t                     next_info;
  logic [1:0][NUM_BANKS-1:0] link_stage;
  logic [3:0][NUM_BANKS-1:0] cell_select;

  assign taken = cell_select[0] != '0;

  // The previous grant is applied from registers alone, so that neither the returning link nor
  // this cycle's grant has to pass the address queue's shift or the start of the next packet.
  logic                  finished;
  logic                  active_valid;
  info_t                 active_info;
  logic [COUNT_BITS-1:0] active_seq;
  logic [COUNT_BITS-1:0] active_remaining;
  flags_t                active_flags;
  logic                  active_first;
  logic                  active_rewrite;
  entry_t [2:0]          active_queue;
  logic [2:0]            active_fill;

  assign finished = taken & current_flags.last;

  always_comb begin
    active_valid = current_valid;
    active_info = current_info;
    active_seq = current_seq;
    active_remaining = current_remaining;
    active_flags = current_flags;
    active_first = current_first;
    active_rewrite = current_rewrite;
    active_queue = queue;
    active_fill = fill;
    pending_valid = next_valid;
    if (finished) begin
      // last cell out, the held packet follows at once
      active_valid = next_valid;
      active_info = next_info;
      active_seq = '0;
      active_remaining = next_info.count;
      active_flags = count_flags(next_info.count);
      active_first = 1'b1;
      active_rewrite = next_info.trimmed & next_info.ipv4;
      active_queue[0] = make_entry(next_head);
      active_queue[1] = make_entry(next_cell1);
      active_queue[2] = make_entry(next_cell2);
      active_fill = next_valid ? first_fill(next_info.count) : 3'b000;
      pending_valid = 1'b0;
    end else if (taken) begin
      // the following cell's flags were kept, and the one after that compares the old count
      active_seq = current_seq + COUNT_BITS'(1);
      active_remaining = current_remaining - COUNT_BITS'(1);
      active_flags.last = current_flags.following_last;
      active_flags.link = current_flags.following_link;
      active_flags.following_last = current_remaining == COUNT_BITS'(3);
      active_flags.following_link = current_remaining > COUNT_BITS'(5);
      active_first = 1'b0;
      active_rewrite = 1'b0;
      active_queue = {queue[2], queue[2:1]};
      active_fill = {1'b0, fill[2:1]};
    end
  end

  // candidate cell
  logic                  use_link;
  entry_t                head_entry;
  logic [NUM_BANKS-1:0]  head_bank;
  info_t                 info;
  logic [COUNT_BITS-1:0] seq;
  logic [COUNT_BITS-1:0] remaining;
  flags_t                flags;
  logic                  first;
  logic                  rewrite;

  // An idle engine offers cell 0 in the cycle that the pop response arrives. A busy engine offers
  // the head of its address queue, or the returning link itself when the queue is empty. Whether
  // it is the link comes from registers alone.
  assign use_link = current_valid & (taken ? ~current_flags.last & ~fill[1] : ~fill[0]);

  always_comb begin
    head_entry = active_queue[0];
    if (!active_valid) begin
      head_entry = make_entry(pop_resp_head);
      head_entry.bank = head_entry.bank & {NUM_BANKS{response_ok}};
    end
  end

  assign head_bank = head_entry.bank & {NUM_BANKS{~use_link}};

  assign info = active_valid ? active_info : response_info;
  assign seq = active_valid ? active_seq : '0;
  assign remaining = active_valid ? active_remaining : pop_resp_desc.count;
  assign flags = active_valid ? active_flags : count_flags(pop_resp_desc.count);
  assign first = active_valid ? active_first : 1'b1;
  assign rewrite = active_valid ? active_rewrite : pop_resp_desc.trimmed & pop_resp_desc.ipv4;

  // Returning link, from the read three cycles back. Its source is chosen first and its bank
  // number compared after, and the arbiter takes this request apart from the head's, so that the
  // link meets only the bank compare and the last gates before the issue registers.
  entry_t               link_entry;
  logic [1:0]           link_number;
  logic [NUM_BANKS-1:0] link_bank;

  always_comb begin
    link_entry = '0;
    link_number = '0;
    for (int source = 0; source < NUM_BANKS; source++) begin
      link_number = link_number | (rd_link[source][ADDR_BITS-1:INDEX_BITS] & {2{link_stage[1][source]}});
      link_entry.index = link_entry.index | (rd_link[source][INDEX_BITS-1:0] & {INDEX_BITS{link_stage[1][source]}});
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      link_entry.bank[bank] = link_number == 2'(bank);
      link_bank[bank] = use_link & (link_number == 2'(bank));
    end
  end

  assign req_head_bank = head_bank;
  assign req_link_bank = link_bank;
  assign req_index = use_link ? link_entry.index : head_entry.index;
  assign req_link = flags.link;
  assign req_rewrite = rewrite;

  // next state, with the offered cell still in it
  logic                  link_present;
  logic [2:0]            kept_fill;
  logic [2:0]            push_slot;
  logic                  current_valid_next;
  entry_t [2:0]          queue_next;
  logic [2:0]            fill_next;
  logic                  next_valid_next;
  logic                  next_load;

  // A link never returns in the cycle that a packet finishes, so the slot it joins depends on
  // the previous grant alone, and the link is the last choice before the address queue.
  assign link_present = link_stage[1] != '0;
  assign kept_fill = taken ? {1'b0, fill[2:1]} : fill;
  assign push_slot = ~kept_fill & {kept_fill[1:0], 1'b1};

  always_comb begin
    current_valid_next = active_valid;
    queue_next = active_queue;
    fill_next = active_fill;
    next_valid_next = pending_valid;
    next_load = 1'b0;

    if (!active_valid) begin
      // start with cell 0 from the response
      current_valid_next = response_ok;
      queue_next[0] = make_entry(pop_resp_head);
      queue_next[1] = make_entry(pop_resp_desc.cell1);
      queue_next[2] = make_entry(pop_resp_desc.cell2);
      fill_next = response_ok ? first_fill(pop_resp_desc.count) : 3'b000;
    end else if (response_ok) begin
      next_valid_next = 1'b1;
      next_load = 1'b1;
    end

    // returning link joins the address queue
    if (link_present) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (push_slot[slot]) begin
          queue_next[slot] = link_entry;
        end
      end
      fill_next = {kept_fill[1:0], 1'b1};
    end
  end

  // The link stages start from the first bank select register and the kept link flag, not from
  // the grant itself, which keeps them off the returning link's path. A link comes back two
  // cycles after that register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      fill <= 3'b000;
      next_valid <= 1'b0;
      link_stage <= '0;
    end else begin
      current_valid <= current_valid_next;
      fill <= fill_next;
      next_valid <= next_valid_next;
      link_stage <= {link_stage[0], cell_select[0] & {NUM_BANKS{current_flags.link}}};
    end
  end

  always_ff @(posedge clk) begin
    current_info <= info;
    current_seq <= seq;
    current_remaining <= remaining;
    current_flags <= flags;
    current_first <= first;
    current_rewrite <= rewrite;
    queue <= queue_next;
    if (next_load) begin
      next_head <= pop_resp_head;
      next_cell1 <= pop_resp_desc.cell1;
      next_cell2 <= pop_resp_desc.cell2;
      next_info <= response_info;
    end
  end

  // Cell metadata goes down with the bank select until the read data returns, and its last
  // register is the egress metadata register, zero in an idle cycle.
  cell_t                     candidate_meta;
  cell_t [3:0]               cell_meta;
  cell_t                     egress_meta;
  eg_meta_t                  egress_fields;

  always_comb begin
    candidate_meta.sop = first;
    candidate_meta.eop = flags.last;
    candidate_meta.cls = info.cls;
    candidate_meta.ipv4 = info.ipv4;
    candidate_meta.last_bytes = flags.last ? info.last_bytes : '0;
    candidate_meta.count = info.count;
    candidate_meta.seq = seq;
    candidate_meta.trimmed = info.trimmed;
    candidate_meta.lossless = info.lossless;
    candidate_meta.in_port = info.in_port;
    candidate_meta.arrival = info.arrival;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_select <= '0;
    end else begin
      cell_select <= {cell_select[2:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    cell_meta <= {cell_meta[2:0], candidate_meta};
    egress_meta <= '0;
    if (cell_select[3] != '0) begin
      egress_meta <= cell_meta[3];
    end
  end

  assign out_select = cell_select[3];

  // releases, one per granted cell in the cycle after the grant
  assign rel_valid = cell_select[0] != '0;
  assign rel_lossless = cell_meta[0].lossless & rel_valid;
  assign rel_in_port = cell_meta[0].in_port & rel_valid;
  assign rel_cls = cell_meta[0].cls & {3{rel_valid}};

  always_comb begin
    egress_fields = '0;
    egress_fields.sop = egress_meta.sop;
    egress_fields.eop = egress_meta.eop;
    egress_fields.cls = egress_meta.cls;
    egress_fields.ipv4 = egress_meta.ipv4;
    egress_fields.last_bytes = egress_meta.last_bytes;
    egress_fields.count = egress_meta.count;
    egress_fields.seq = egress_meta.seq;
    egress_fields.trimmed = egress_meta.trimmed;
    egress_fields.lossless = egress_meta.lossless;
    egress_fields.in_port = egress_meta.in_port;
    egress_fields.arrival = egress_meta.arrival;
  end

  assign eg_meta = egress_fields;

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

  // While a packet is read with its address queue empty, the next address is the link that
  // returns in this cycle. The request register holds back the pop while a packet waits in the
  // next-packet register, so a response never finds it occupied.
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) (active_valid && !active_fill[0]) |-> link_present);
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) link_present |-> (active_valid && !finished));
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) !(link_present && active_fill[2]));
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) pop_resp_valid |-> !pending_valid);
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) pending_valid |-> active_valid);
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) taken |-> (current_valid && fill[0]));
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) $onehot0({head_bank, link_bank}));
  assert property (@(posedge clk) disable iff (!(checks_on && rst_n)) $onehot0(grant) && ((grant & ~(head_bank | link_bank)) == '0));

endmodule
