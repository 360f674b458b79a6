// One packet queue of the queue manager: head and tail pointers and a head cache of two
// descriptors, the head (d0) and the one after it (d1). Slot states and next fields are kept by
// position, so the refill requests and addresses come straight from registers, while the two
// descriptor bodies stay in place and head_slot names the one that holds d0. Both bodies load on
// gated clocks from one bus per queue, which carries the landing refill or else the offered append.
module dbm_qmgr_queue
  import dbm_pkg::ADDR_BITS, dbm_pkg::addr_t, dbm_pkg::desc_t;
#(
  parameter logic [2:0] CLASS = 3'd0
)(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // append offered to this queue, and taken in this cycle
  input  logic            app_offer,
  input  logic            app_valid,
  input  addr_t           app_head,
  input  desc_t           app_desc,

  // granted pop of the head packet, refill read granted by group, refill data of both groups
  input  logic            pop,
  input  logic [1:0]      fetch_grant,
  input  desc_t [1:0]     refill_desc,

  // head of the queue
  output logic            nonempty,
  output logic            head_valid,
  output logic            head_slot,
  output addr_t           head_addr,
  output logic [1:0][50:0] cached_body,

  // what an append in this cycle needs
  output addr_t           tail,
  output logic            need_link_write,

  // refill read
  output logic [1:0]      fetch_request,
  output addr_t           fetch_addr
);

  localparam int BODY_BITS = 51;

  typedef logic [BODY_BITS-1:0] body_t;

  // the cached part of a descriptor: all but next and class, which is the queue's own
  body_t                  refill_body;
  body_t                  app_body;

  // queue state
  logic                   nonempty_reg;
  logic                   only_one;
  logic                   follow_is_tail;
  addr_t                  head_pointer;
  addr_t                  tail_addr;
  logic                   head_index;

  // cache by position: head (d0) and follow (d1)
  logic                   head_is_valid;
  logic                   head_pending;
  logic                   head_landing;
  logic                   head_fixed;
  addr_t                  head_next;
  logic                   follow_valid;
  logic                   follow_pending;
  logic                   follow_landing;
  logic                   follow_fixed;
  addr_t                  follow_next;
  logic                   landing_group;
  logic [1:0]             request;

  // decoded conditions
  logic                   empty;
  logic                   several;
  logic                   follow_in_use;
  logic                   landing;
  desc_t                  refill;
  logic                   fill_head;
  logic                   fill_follow;
  logic                   fix_head;
  logic                   fix_follow;
  logic                   head_grant;
  logic                   follow_grant;
  addr_t                  head_next_landed;
  addr_t                  follow_next_landed;

  // next state
  typedef struct packed {
    logic       head_index;
    logic       head_valid;
    logic       head_pending;
    logic       head_landing;
    logic       follow_valid;
    logic       follow_pending;
    logic       follow_landing;
    logic       nonempty;
    logic       only_one;
    logic [1:0] request;
  } control_t;

  control_t [1:0]         control_case;
  control_t               control_next;
  logic                   head_fixed_next;
  logic                   follow_fixed_next;
  logic                   head_next_load;
  addr_t                  head_next_value;
  logic                   follow_next_load;
  logic                   head_pointer_load;
  addr_t                  head_pointer_value;
  logic [1:0]             body_load;
  body_t                  body_value;

  assign empty = !nonempty_reg;
  assign several = nonempty_reg & !only_one;
  assign follow_in_use = follow_valid | follow_pending | follow_landing;
  assign follow_is_tail = follow_in_use & (head_next == tail_addr);
  assign landing = head_landing | follow_landing;
  assign refill = refill_desc[landing_group];
  assign refill_body = {refill.cell1, refill.cell2, refill.count, refill.last_bytes, refill.lossless,
                        refill.trimmed, refill.in_port, refill.ipv4, refill.arrival};
  assign app_body = {app_desc.cell1, app_desc.cell2, app_desc.count, app_desc.last_bytes, app_desc.lossless,
                     app_desc.trimmed, app_desc.in_port, app_desc.ipv4, app_desc.arrival};

  // status
  assign nonempty = nonempty_reg;
  assign head_valid = head_is_valid;
  assign head_slot = head_index;
  assign head_addr = head_pointer;
  assign tail = tail_addr;
  assign need_link_write = several & !follow_is_tail;

  // A pending slot is the head while the head is in flight, else the follow slot, whose address
  // is the head's next field.
  assign fetch_request = request;
  assign fetch_addr = head_pending ? head_pointer : head_next;
  assign head_grant = head_pending & (|fetch_grant);
  assign follow_grant = follow_pending & (|fetch_grant);

  // Append targets. An empty queue fills the head slot and a queue of one the follow slot, and
  // the tail's next field is fixed where the tail is cached. A fill never meets a landing of the
  // same queue, because both use the queue's one body bus: while the head lands, an append to a
  // queue of one leaves the follow slot empty and it is refilled from the new descriptor's word.
  // Bodies and next fields may load on an offer that is not taken, because they are free then.
  assign fill_head = empty;
  assign fill_follow = only_one & !head_landing;
  assign fix_head = only_one;
  assign fix_follow = several & follow_is_tail;

  // next fields as they stand at the end of this cycle, before any pop
  always_comb begin
    head_next_landed = head_next;
    if (fix_head && app_offer) begin
      head_next_landed = app_head;
    end else if (head_landing && !head_fixed) begin
      head_next_landed = refill.next;
    end
    follow_next_landed = follow_next;
    if (fix_follow && app_offer) begin
      follow_next_landed = app_head;
    end else if (follow_landing && !follow_fixed) begin
      follow_next_landed = refill.next;
    end
  end

  // Data loads. They depend on the offer and the pop, never on whether the append is taken.
  always_comb begin
    head_next_load = (fix_head & app_offer) | (head_landing & !head_fixed);
    head_next_value = head_next_landed;
    follow_next_load = (fix_follow & app_offer) | (follow_landing & !follow_fixed);
    head_pointer_load = empty & app_offer;
    head_pointer_value = app_head;

    // Pop: the follow slot becomes the head. The new head's address is the old head's next
    // field, fixed this cycle by an append to a queue of one, and if that append is not taken
    // the queue is empty anyway.
    if (pop) begin
      head_next_load = 1'b1;
      head_next_value = follow_next_landed;
      follow_next_load = 1'b0;
      head_pointer_load = 1'b1;
      head_pointer_value = head_next_landed;
    end
  end

  // Fixed bits. They may be set by an offer that is not taken, because a fixed next field only
  // guards the tail's next field, which means nothing until an append is taken.
  always_comb begin
    head_fixed_next = head_fixed | (fix_head & app_offer);
    follow_fixed_next = (follow_fixed | (fix_follow & app_offer)) & !(head_landing & !follow_in_use);
    if (pop) begin
      head_fixed_next = follow_fixed | (fix_follow & app_offer);
      follow_fixed_next = 1'b0;
    end
  end

  // Control state, worked out for the append taken and not taken, because the taking is known
  // late in the cycle and picks between the two at the registers.
  for (genvar taken = 0; taken < 2; taken++) begin : g_taken
    always_comb begin
      control_t next;
      logic     keep_pair;
      logic     head_lands;
      logic     follow_refills;

      // the pop leaves two or more packets behind (a popped head has its follower in the cache)
      keep_pair = several & (!follow_is_tail | 1'(taken));
      follow_refills = pop & keep_pair & (follow_valid | follow_landing);

      // the head lands with more behind it and no follower in the cache yet
      head_lands = head_landing & !follow_in_use & (several | (only_one & 1'(taken)));

      // append, landing and refill issue in place
      next.head_index = head_index;
      next.head_valid = head_is_valid | head_landing | (fill_head & 1'(taken));
      next.head_pending = head_pending & !head_grant;
      next.head_landing = head_grant;
      next.follow_valid = follow_valid | follow_landing | (fill_follow & 1'(taken));
      next.follow_pending = (follow_pending & !follow_grant) | head_lands;
      next.follow_landing = follow_grant;

      // pop: the freed slot refills behind the new head once that head is known
      if (pop) begin
        next.head_index = !head_index;
        next.head_valid = next.follow_valid;
        next.head_pending = follow_pending & !follow_grant;
        next.head_landing = follow_grant;
        next.follow_valid = 1'b0;
        next.follow_pending = follow_refills;
        next.follow_landing = 1'b0;
      end

      // A queue of one holds only the head. An append counts from the state before it, and a
      // pop of a queue of two leaves one.
      next.nonempty = 1'(taken) | (nonempty_reg & !(pop & only_one));
      if (taken) begin
        next.only_one = empty | (only_one & pop);
      end else begin
        next.only_one = (only_one & !pop) | (several & pop & follow_is_tail);
      end

      // Refill requests by group, registered so that the read arbitration starts from flops. A
      // pending slot keeps its address through a pop, so only a new one needs its group.
      next.request = request & {2{!(|fetch_grant)}};
      if (follow_refills) begin
        next.request[follow_next_landed[ADDR_BITS-1]] = 1'b1;
      end
      if (head_lands) begin
        next.request[head_next_landed[ADDR_BITS-1]] = 1'b1;
      end

      control_case[taken] = next;
    end
  end

  assign control_next = app_valid ? control_case[1] : control_case[0];

  // body loads: a landing into its slot, else an offered fill into an empty slot
  always_comb begin
    body_load = '0;
    body_load[head_index] = head_landing | (fill_head & app_offer);
    body_load[!head_index] = follow_landing | (fill_follow & app_offer);
    body_value = landing ? refill_body : app_body;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty_reg <= 1'b0;
      only_one <= 1'b0;
      head_index <= 1'b0;
      head_is_valid <= 1'b0;
      head_pending <= 1'b0;
      head_landing <= 1'b0;
      follow_valid <= 1'b0;
      follow_pending <= 1'b0;
      follow_landing <= 1'b0;
      request <= '0;
    end else begin
      nonempty_reg <= control_next.nonempty;
      only_one <= control_next.only_one;
      head_index <= control_next.head_index;
      head_is_valid <= control_next.head_valid;
      head_pending <= control_next.head_pending;
      head_landing <= control_next.head_landing;
      follow_valid <= control_next.follow_valid;
      follow_pending <= control_next.follow_pending;
      follow_landing <= control_next.follow_landing;
      request <= control_next.request;
    end
  end

  // a fixed bit is cleared whenever its slot starts a refill, so it needs no reset
  always_ff @(posedge clk) begin
    head_fixed <= head_fixed_next;
    follow_fixed <= follow_fixed_next;
    if (|fetch_grant) begin
      landing_group <= fetch_grant[1];
    end
  end

  // pointers, next fields and bodies on gated clocks
  logic head_pointer_clk;
  logic tail_clk;
  logic head_next_clk;
  logic follow_next_clk;

  dbm_clock_gate u_head_pointer_gate (
    .clk         (clk),
    .enable      (head_pointer_load),
    .test_enable (scan_en),
    .gclk        (head_pointer_clk)
  );

  dbm_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (app_valid),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  dbm_clock_gate u_head_next_gate (
    .clk         (clk),
    .enable      (head_next_load),
    .test_enable (scan_en),
    .gclk        (head_next_clk)
  );

  dbm_clock_gate u_follow_next_gate (
    .clk         (clk),
    .enable      (follow_next_load),
    .test_enable (scan_en),
    .gclk        (follow_next_clk)
  );

  always_ff @(posedge head_pointer_clk) begin
    head_pointer <= head_pointer_value;
  end

  always_ff @(posedge tail_clk) begin
    tail_addr <= app_head;
  end

  always_ff @(posedge head_next_clk) begin
    head_next <= head_next_value;
  end

  always_ff @(posedge follow_next_clk) begin
    follow_next <= follow_next_landed;
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic body_clk;

    dbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (body_load[i]),
      .test_enable (scan_en),
      .gclk        (body_clk)
    );

    body_t body_q;

    always_ff @(posedge body_clk) begin
      body_q <= body_value;
    end

    assign cached_body[i] = body_q;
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

  // invariants
  pop_of_invalid_head: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    pop |-> head_is_valid);
  taken_without_offer: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    app_valid |-> app_offer);
  refill_without_request: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    (|(fetch_grant & ~request)) == 1'b0);
  request_of_pending: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    request == ({2{head_pending | follow_pending}} & {fetch_addr[ADDR_BITS-1], !fetch_addr[ADDR_BITS-1]}));
  two_refills: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    !((head_pending | head_landing) & (follow_pending | follow_landing)));
  head_state_conflict: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    $countones({head_is_valid, head_pending, head_landing}) <= 1);
  follow_state_conflict: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    $countones({follow_valid, follow_pending, follow_landing}) <= 1);
  refill_of_other_class: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    landing |-> refill.cls == CLASS);
  append_of_other_class: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    app_valid |-> (app_desc.cls == CLASS && app_desc.next == '0));
  append_of_queued_cell: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    app_valid |-> (empty || (app_head != tail_addr && app_head != head_pointer)));
  head_missing: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    nonempty_reg == (head_is_valid | head_pending | head_landing));
  follow_missing: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    (several && head_is_valid) |-> follow_in_use);
  follow_without_head: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    follow_in_use |-> several);
  fill_meets_landing: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    landing |-> !((fill_head | fill_follow) & app_offer));
  one_of_none: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    only_one |-> nonempty_reg);
  length_one_flag: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    nonempty_reg |-> (only_one == (head_pointer == tail_addr)));

endmodule
