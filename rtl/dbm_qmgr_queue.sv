// One packet queue of the queue manager: its head and tail pointers and its two head-cache slots.
// The slots form a ring of two, head_slot marking the head descriptor and the other slot holding
// the one after it. A slot is empty, valid, pending a refill read, or landing (the read was issued
// last cycle and its data is on the refill bus now), and at most one slot is pending or landing.
// An append whose tail is a pending or landing slot fixes that slot's next field, which then wins
// over the next field that the refill brings.
module dbm_qmgr_queue
  import dbm_pkg::ADDR_BITS, dbm_pkg::addr_t, dbm_pkg::desc_t;
#(
  parameter logic [2:0] CLASS = 3'd0
)(
  input  logic            clk,
  input  logic            rst_n,

  // append offered to this queue, and taken in this cycle
  input  logic            app_offer,
  input  logic            app_valid,
  input  addr_t           app_head,
  input  desc_t           app_desc,

  // granted pop of the head packet, refill read granted, refill data of both groups
  input  logic            pop,
  input  logic            fetch_grant,
  input  desc_t [1:0]     refill_desc,

  // head of the queue
  output logic            nonempty,
  output logic            head_valid,
  output addr_t           head_addr,
  output desc_t           head_desc,

  // what an append in this cycle needs
  output addr_t           tail,
  output logic            need_desc_write,
  output logic            need_link_write,

  // refill read
  output logic            fetch_request,
  output addr_t           fetch_addr
);

  localparam int BODY_BITS = 51;

  typedef logic [BODY_BITS-1:0] body_t;

  // the cached part of a descriptor without next and class (class is the queue's own)

  // the pop response carries no next field
  function automatic desc_t desc_of(input body_t body);
    desc_t desc;
    {desc.cell1, desc.cell2, desc.count, desc.last_bytes, desc.lossless, desc.trimmed,
     desc.in_port, desc.ipv4, desc.arrival} = body;
    desc.next = '0;
    desc.cls = CLASS;
    return desc;
  endfunction

  // queue state
  addr_t                  tail_addr;
  addr_t                  head_pointer;
  logic                   head_slot;
  logic                   nonempty_reg;

  // head-cache slots
  logic [1:0]             slot_valid;
  logic [1:0]             slot_pending;
  logic [1:0]             slot_landing;
  logic [1:0]             slot_fixed;
  addr_t [1:0]            slot_next;
  body_t [1:0]            slot_body;

  // next state
  logic                   head_slot_next;
  addr_t                  head_pointer_next;
  logic [1:0]             valid_next;
  logic [1:0]             pending_next;
  logic [1:0]             landing_next;
  logic [1:0]             fixed_next;
  addr_t [1:0]            next_next;
  body_t [1:0]            body_next;

  logic                   follow_slot;
  logic                   follow_empty;
  addr_t                  head_next;
  logic                   only_one;
  logic                   several;
  logic                   follow_is_tail;
  logic                   head_in_flight;
  logic [1:0]             fill_target;
  logic [1:0]             app_fill;
  logic [1:0]             app_fix;
  desc_t                  refill;
  body_t                  refill_body;
  body_t                  app_body;
  logic                   keep_pair;

  assign refill_body = {refill.cell1, refill.cell2, refill.count, refill.last_bytes, refill.lossless,
                        refill.trimmed, refill.in_port, refill.ipv4, refill.arrival};
  assign app_body = {app_desc.cell1, app_desc.cell2, app_desc.count, app_desc.last_bytes, app_desc.lossless,
                     app_desc.trimmed, app_desc.in_port, app_desc.ipv4, app_desc.arrival};

  // Length classes by address: one packet when the head is the tail, and two when the following
  // slot is in use and the head's next field names the tail. The next field of a head in flight
  // is the one fixed by the append that filled the following slot.
  assign follow_slot = !head_slot;
  assign follow_empty = !(slot_valid[follow_slot] | slot_pending[follow_slot] | slot_landing[follow_slot]);
  assign head_next = slot_next[head_slot];
  assign only_one = nonempty_reg & (head_pointer == tail_addr);
  assign several = nonempty_reg & (head_pointer != tail_addr);
  assign follow_is_tail = !follow_empty & (head_next == tail_addr);

  // status
  assign nonempty = nonempty_reg;
  assign head_valid = slot_valid[head_slot];
  assign head_addr = head_pointer;
  assign head_desc = desc_of(slot_body[head_slot]);
  assign tail = tail_addr;
  assign need_desc_write = several;
  assign need_link_write = several & !follow_is_tail;

  // refill address: the head pointer while the head is in flight, else the head's next field
  assign head_in_flight = slot_pending[head_slot] | slot_landing[head_slot];
  assign fetch_request = |slot_pending;
  assign fetch_addr = head_in_flight ? head_pointer : head_next;
  assign refill = refill_desc[fetch_addr[ADDR_BITS-1]];

  // Append targets: an empty queue fills the head slot, a queue of one fills the following slot,
  // and a tail held in a slot gets its next field fixed. The target slot of a fill is empty, so
  // its descriptor loads whenever an append is offered, and only its state waits for the taking.
  always_comb begin
    fill_target = '0;
    app_fix = '0;
    fill_target[head_slot] = !nonempty_reg;
    fill_target[follow_slot] = only_one;
    app_fix[head_slot] = only_one;
    app_fix[follow_slot] = several & follow_is_tail;
    app_fill = fill_target & {2{app_valid}};
    app_fix = app_fix & {2{app_valid}};
  end

  // the pop leaves two or more packets behind (a popped head always has its follower in the cache)
  assign keep_pair = several & (!follow_is_tail | app_valid);

  always_comb begin
    // append, landing and refill issue
    for (int i = 0; i < 2; i++) begin
      valid_next[i] = slot_valid[i] | slot_landing[i] | app_fill[i];
      pending_next[i] = slot_pending[i] & !fetch_grant;
      landing_next[i] = slot_pending[i] & fetch_grant;
      fixed_next[i] = slot_fixed[i] | app_fix[i];
      next_next[i] = slot_next[i];
      body_next[i] = slot_body[i];
      if (app_fix[i]) begin
        next_next[i] = app_head;
      end else if (slot_landing[i] && !slot_fixed[i]) begin
        next_next[i] = refill.next;
      end
      if (slot_landing[i]) begin
        body_next[i] = refill_body;
      end else if (fill_target[i] && app_offer) begin
        body_next[i] = app_body;
      end
    end

    // the head has landed, so the following descriptor's address is known
    if (slot_landing[head_slot] && several && follow_empty) begin
      pending_next[follow_slot] = 1'b1;
      fixed_next[follow_slot] = 1'b0;
    end

    head_slot_next = head_slot;
    head_pointer_next = head_pointer;
    if (!nonempty_reg && app_offer) begin
      head_pointer_next = app_head;
    end

    // Pop: the following slot becomes the head and the freed slot refills behind it. A popped
    // head is valid, so its next field comes from the slot or from this cycle's append.
    if (pop) begin
      head_slot_next = follow_slot;
      head_pointer_next = app_fix[head_slot] ? app_head : head_next;
      valid_next[head_slot] = 1'b0;
      pending_next[head_slot] = keep_pair & valid_next[follow_slot];
      landing_next[head_slot] = 1'b0;
      fixed_next[head_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_reg <= 1'b0;
      head_slot <= 1'b0;
      slot_valid <= '0;
      slot_pending <= '0;
      slot_landing <= '0;
      slot_fixed <= '0;
    end else begin
      nonempty_reg <= app_valid | (nonempty_reg & !(pop & only_one));
      head_slot <= head_slot_next;
      slot_valid <= valid_next;
      slot_pending <= pending_next;
      slot_landing <= landing_next;
      slot_fixed <= fixed_next;
    end
  end

  // pointers and descriptors need no reset: the slot states qualify them
  always_ff @(posedge clk) begin
    head_pointer <= head_pointer_next;
    if (app_valid) begin
      tail_addr <= app_head;
    end
    slot_next <= next_next;
    slot_body <= body_next;
  end

  // invariants
  pop_of_invalid_head: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> slot_valid[head_slot]);
  taken_without_offer: assert property (@(posedge clk) disable iff (!rst_n)
    app_valid |-> app_offer);
  refill_without_request: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_grant |-> fetch_request);
  two_refills: assert property (@(posedge clk) disable iff (!rst_n)
    !((slot_pending[0] | slot_landing[0]) & (slot_pending[1] | slot_landing[1])));
  slot_state_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    (slot_valid & slot_pending) == '0 && (slot_valid & slot_landing) == '0 && (slot_pending & slot_landing) == '0);
  refill_of_other_class: assert property (@(posedge clk) disable iff (!rst_n)
    (|slot_landing) |-> refill.cls == CLASS);
  append_of_other_class: assert property (@(posedge clk) disable iff (!rst_n)
    app_valid |-> (app_desc.cls == CLASS && app_desc.next == '0));
  append_of_queued_cell: assert property (@(posedge clk) disable iff (!rst_n)
    app_valid |-> (!nonempty_reg || (app_head != tail_addr && app_head != head_pointer)));
  head_missing: assert property (@(posedge clk) disable iff (!rst_n)
    nonempty_reg |-> (slot_valid[head_slot] | head_in_flight));
  follow_missing: assert property (@(posedge clk) disable iff (!rst_n)
    (several && slot_valid[head_slot]) |-> !follow_empty);

endmodule
