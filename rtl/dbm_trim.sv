// Trim unit: each lossless queue has a pause timer that counts down from the timeout while trim is
// enabled, its class is paused on its egress port and the queue holds packets, and reloads when any ends.
// When a timer has run out, the unit pops that queue's head packet, frees cells 1 onward with
// link-only reads through the read arbiter, releases the packet's charge and appends cell 0 as a
// one-cell trimmed packet to the trim class of the same port. A popped packet is always finished,
// and the pause is looked at again only before the next pop.
module dbm_trim
  import dbm_pkg::ADDR_BITS, dbm_pkg::INDEX_BITS, dbm_pkg::NUM_BANKS, dbm_pkg::NUM_QUEUES,
         dbm_pkg::COUNT_BITS, dbm_pkg::addr_t, dbm_pkg::desc_t;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // pause and queue status
  input  logic [NUM_QUEUES-1:0]                pfc_pause,
  input  logic [NUM_QUEUES-1:0]                nonempty,

  // configuration
  input  logic [7:0]                           cfg_lossless_mask,
  input  logic                                 cfg_trim_enable,
  input  logic [2:0]                           cfg_trim_class,
  input  logic [15:0]                          cfg_trim_timeout,

  // pop of the head packet
  output logic                                 pop_valid,
  output logic [3:0]                           pop_qid,
  input  logic                                 pop_grant,
  input  logic                                 pop_resp_valid,
  input  logic                                 pop_resp_empty,
  input  addr_t                                pop_resp_head,
  input  desc_t                                pop_resp_desc,

  // append of the trimmed packet
  output logic                                 app_valid,
  output logic [3:0]                           app_qid,
  output addr_t                                app_head,
  output desc_t                                app_desc,
  input  logic                                 app_ready,

  // link-only reads and frees
  output logic                                 trim_req_valid,
  output logic [1:0]                           trim_req_bank,
  output logic [INDEX_BITS-1:0]                trim_req_index,
  output logic                                 trim_req_link,
  output logic                                 trim_req_free,
  input  logic                                 trim_req_grant,
  input  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  rd_link,

  // release of the packet's charge
  output logic                                 trim_rel_valid,
  output logic [COUNT_BITS-1:0]                trim_rel_count,
  output logic                                 trim_rel_in_port,
  output logic [2:0]                           trim_rel_cls,
  output logic                                 trim_rel_lossless,
  output logic                                 ev_trim
);

  typedef enum logic [2:0] {
    IDLE,
    POP,
    RESPONSE,
    FREE,
    APPEND
  } state_t;

  // lowest set bit, by a prefix OR
  function automatic logic [NUM_QUEUES-1:0] lowest(input logic [NUM_QUEUES-1:0] bits);
    logic [NUM_QUEUES-1:0] below;
    below = {bits[NUM_QUEUES-2:0], 1'b0};
    for (int shift = 1; shift < NUM_QUEUES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [NUM_QUEUES-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      index = index | (4'(q) & {4{one_hot[q]}});
    end
    return index;
  endfunction

  state_t                              state;

  // pause timers
  logic [NUM_QUEUES-1:0]               pause;
  logic [NUM_QUEUES-1:0]               paused;
  logic [NUM_QUEUES-1:0][15:0]         timer;
  logic [NUM_QUEUES-1:0]               timer_zero;
  logic [NUM_QUEUES-1:0]               expired;
  logic [NUM_QUEUES-1:0]               first_mask;
  logic [NUM_QUEUES-1:0]               candidates;
  logic [NUM_QUEUES-1:0]               choice;
  logic [NUM_QUEUES-1:0]               chosen;
  logic                                chosen_ready;

  // packet being trimmed
  addr_t                               head;
  logic [COUNT_BITS-1:0]               count;
  logic [5:0]                          last_bytes;
  logic [2:0]                          cls;
  logic                                lossless;
  logic                                in_port;
  logic                                ipv4;
  logic [12:0]                         arrival;

  // cell addresses in request order, and the next request's cell number
  addr_t [2:0]                         fifo;
  logic [1:0]                          fifo_count;
  logic [COUNT_BITS-1:0]               next_cell;
  logic                                issue;
  logic                                push;
  addr_t                               push_addr;

  // link reads in flight: the link of a request granted in cycle g is on rd_link during g+3
  logic [2:0]                          link_wait;
  logic [2:0][1:0]                     link_bank;

  // pause timers
  always_ff @(posedge clk) begin
    pause <= pfc_pause;
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      paused[q] = pause[q] & nonempty[q] & cfg_lossless_mask[q % 8] & cfg_trim_enable;
      expired[q] = paused[q] & timer_zero[q];
    end
  end

  // the zero flag is kept beside each timer, so the run-out is a register
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n || !paused[q]) begin
        timer[q] <= cfg_trim_timeout;
        timer_zero[q] <= cfg_trim_timeout == '0;
      end else begin
        if (!timer_zero[q]) begin
          timer[q] <= timer[q] - 16'd1;
        end
        timer_zero[q] <= timer[q][15:1] == '0;
      end
    end
  end

  // next queue to trim, searched from the one after the last popped
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      first_mask[q] = 4'(q) > pop_qid;
    end
  end

  // The choice is made a cycle ahead from registered timer states, and the chosen queue must
  // still qualify when it is popped.
  always_ff @(posedge clk) begin
    candidates <= expired;
    chosen <= choice;
  end
  assign choice = (|(candidates & first_mask)) ? lowest(candidates & first_mask) : lowest(candidates);

  assign chosen_ready = |(chosen & expired);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pop_valid <= 1'b0;
      app_valid <= 1'b0;
      trim_rel_valid <= 1'b0;
      ev_trim <= 1'b0;
      pop_qid <= '0;
    end else begin
      trim_rel_valid <= 1'b0;
      ev_trim <= 1'b0;
      case (state)
        IDLE: begin
          if (chosen_ready) begin
            state <= POP;
            pop_valid <= 1'b1;
            pop_qid <= encode(chosen);
          end
        end
        POP: begin
          // the pop is given up if the queue stops qualifying before it is granted
          if (pop_grant) begin
            state <= RESPONSE;
            pop_valid <= 1'b0;
          end else if (!expired[pop_qid]) begin
            state <= IDLE;
            pop_valid <= 1'b0;
          end
        end
        RESPONSE: begin
          if (pop_resp_empty) begin
            state <= IDLE;
          end else begin
            state <= FREE;
          end
        end
        FREE: begin
          if (next_cell == count && !trim_req_valid) begin
            state <= APPEND;
            app_valid <= 1'b1;
          end
        end
        APPEND: begin
          if (app_ready) begin
            state <= IDLE;
            app_valid <= 1'b0;
            trim_rel_valid <= 1'b1;
            ev_trim <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // packet fields, taken from the pop response
  always_ff @(posedge clk) begin
    if (state == RESPONSE) begin
      head <= pop_resp_head;
      count <= pop_resp_desc.count;
      last_bytes <= pop_resp_desc.last_bytes;
      cls <= pop_resp_desc.cls;
      lossless <= pop_resp_desc.lossless;
      in_port <= pop_resp_desc.in_port;
      ipv4 <= pop_resp_desc.ipv4;
      arrival <= pop_resp_desc.arrival;
    end
  end

  // Requests in order: cell 0 for its link alone when cell 3 exists, then cells 1 to count-1,
  // each freed in the request that reads its own link. The last three need no link.
  assign issue = (state == FREE) && next_cell != count && fifo_count != 2'd0 && (!trim_req_valid || trim_req_grant);
  assign push = link_wait[2];
  assign push_addr = rd_link[link_bank[2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_req_valid <= 1'b0;
      fifo_count <= '0;
      link_wait <= '0;
    end else begin
      link_wait <= {link_wait[1:0], trim_req_valid & trim_req_grant & trim_req_link};
      if (state == RESPONSE) begin
        fifo_count <= (pop_resp_desc.count > COUNT_BITS'(3)) ? 2'd3 : 2'(pop_resp_desc.count - COUNT_BITS'(1));
      end else begin
        fifo_count <= fifo_count - 2'(issue) + 2'(push);
      end
      if (issue) begin
        trim_req_valid <= 1'b1;
      end else if (trim_req_grant) begin
        trim_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    link_bank <= {link_bank[1:0], trim_req_bank};

    if (state == RESPONSE) begin
      if (pop_resp_desc.count > COUNT_BITS'(3)) begin
        fifo <= {pop_resp_desc.cell2, pop_resp_desc.cell1, pop_resp_head};
        next_cell <= '0;
      end else begin
        fifo <= {pop_resp_head, pop_resp_desc.cell2, pop_resp_desc.cell1};
        next_cell <= COUNT_BITS'(1);
      end
    end else begin
      if (issue) begin
        fifo <= {fifo[2], fifo[2], fifo[1]};
        next_cell <= next_cell + COUNT_BITS'(1);
      end
      // after the shift the new address goes behind the remaining ones
      if (push) begin
        fifo[fifo_count - 2'(issue)] <= push_addr;
      end
    end

    if (issue) begin
      trim_req_bank <= fifo[0][ADDR_BITS-1 -: 2];
      trim_req_index <= fifo[0][INDEX_BITS-1:0];
      trim_req_link <= {1'b0, next_cell} + 9'd3 < {1'b0, count};
      trim_req_free <= next_cell != '0;
    end
  end

  // appended descriptor: one cell, trimmed, lossy, in the trim class of the same port
  always_comb begin
    app_qid = {pop_qid[3], cfg_trim_class};
    app_head = head;
    app_desc = '0;
    app_desc.count = COUNT_BITS'(1);
    app_desc.last_bytes = (count == COUNT_BITS'(1)) ? last_bytes : 6'd0;
    app_desc.cls = cfg_trim_class;
    app_desc.trimmed = 1'b1;
    app_desc.in_port = in_port;
    app_desc.ipv4 = ipv4;
    app_desc.arrival = arrival;
  end

  assign trim_rel_count = count;
  assign trim_rel_in_port = in_port;
  assign trim_rel_cls = cls;
  assign trim_rel_lossless = lossless;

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
  response_without_pop: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    pop_resp_valid |-> state == RESPONSE);
  response_missing: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    state == RESPONSE |-> pop_resp_valid);
  response_with_next: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    pop_resp_valid |-> pop_resp_desc.next == '0);
  link_fifo_overflow: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    !(push && fifo_count == 2'd3 && !issue));
  link_lost: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    push |-> state == FREE);

endmodule
