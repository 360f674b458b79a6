// Queue manager: 16 packet lists over the descriptors in eight 128x64 SRAMs, with a head cache
// that holds each queue's head descriptor and the one after it. An append is applied in the cycle
// of its handshake, one per queue and cycle. Every new descriptor is written straight into its
// SRAM in that cycle, and the tail's next field goes through a small register per source that has
// the SRAM's write port before new descriptors. Pops are answered from the head cache in the cycle
// after the grant, and refill reads (one per group of four SRAMs and cycle) bring the following
// descriptors in behind them.
module dbm_qmgr
  import dbm_pkg::ADDR_BITS, dbm_pkg::NUM_CLASSES, dbm_pkg::NUM_QUEUES, dbm_pkg::addr_t, dbm_pkg::desc_t;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // appends: 0 and 1 from the ingress ports, 2 from trim
  input  logic [2:0]                   app_valid,
  output logic [2:0]                   app_ready,
  input  logic [2:0][3:0]              app_qid,
  input  logic [2:0][ADDR_BITS-1:0]    app_head,
  input  desc_t [2:0]                  app_desc,

  // pops: 0 and 1 from the dequeue engines, 2 from trim
  input  logic [2:0]                   pop_valid,
  input  logic [2:0][3:0]              pop_qid,
  output logic [2:0]                   pop_grant,
  output logic [2:0]                   pop_resp_valid,
  output logic [2:0]                   pop_resp_empty,
  output logic [2:0][ADDR_BITS-1:0]    pop_resp_head,
  output desc_t [2:0]                  pop_resp_desc,

  // queue status
  output logic [NUM_QUEUES-1:0]        nonempty
);

  localparam int NUM_SOURCES = 3;
  localparam int NUM_SRAMS = 8;
  localparam int BODY_BITS = 54;
  localparam logic [63:0] NEXT_MASK = {{ADDR_BITS{1'b1}}, {BODY_BITS{1'b0}}};
  localparam logic [63:0] BODY_MASK = {{ADDR_BITS{1'b0}}, {BODY_BITS{1'b1}}};

  typedef logic [BODY_BITS-1:0] body_t;

  // the part of a descriptor that the head cache keeps: all but next and class
  localparam int CACHED_BITS = 51;

  typedef logic [CACHED_BITS-1:0] cached_t;

  // appends as they arrive
  logic [NUM_SOURCES-1:0]              in_valid;
  logic [NUM_SOURCES-1:0][3:0]         in_qid;
  addr_t [NUM_SOURCES-1:0]             in_head;
  body_t [NUM_SOURCES-1:0]             in_body;

  // tail-link write registers
  logic [NUM_SOURCES-1:0]              link_valid;
  logic [NUM_SOURCES-1:0]              link_waited;
  addr_t [NUM_SOURCES-1:0]             link_addr;
  addr_t [NUM_SOURCES-1:0]             link_next;
  logic [NUM_SOURCES-1:0]              seen_valid;
  addr_t [NUM_SOURCES-1:0]             seen_addr;
  addr_t [NUM_SOURCES-1:0]             seen_next;

  // append control
  logic [NUM_SOURCES-1:0]              app_waited;
  logic [NUM_SOURCES-1:0][NUM_SOURCES-1:0] ahead;
  logic [2:0]                          older;
  logic [NUM_SOURCES-1:0]              same_queue_ahead;
  logic [NUM_SOURCES-1:0]              same_sram_ahead;
  logic [NUM_SOURCES-1:0]              link_blocks;
  logic [NUM_SOURCES-1:0]              link_drain;
  logic [NUM_SOURCES-1:0]              accept;
  logic [NUM_SOURCES-1:0]              desc_write;
  logic [NUM_SOURCES-1:0]              link_load;
  addr_t [NUM_SOURCES-1:0]             source_tail;

  // per queue
  logic [NUM_QUEUES-1:0]               queue_offer;
  logic [NUM_QUEUES-1:0]               queue_app;
  addr_t [NUM_QUEUES-1:0]              queue_app_head;
  desc_t [NUM_QUEUES-1:0]              queue_app_desc;
  logic [NUM_QUEUES-1:0]               queue_pop;
  logic [NUM_QUEUES-1:0]               queue_head_valid;
  logic [NUM_QUEUES-1:0]               queue_head_slot;
  addr_t [NUM_QUEUES-1:0]              queue_head_addr;
  cached_t [NUM_QUEUES-1:0][1:0]       queue_body;
  addr_t [NUM_QUEUES-1:0]              queue_tail;
  logic [NUM_QUEUES-1:0]               queue_need_link;
  logic [NUM_QUEUES-1:0][1:0]          queue_fetch_request;
  addr_t [NUM_QUEUES-1:0]              queue_fetch_addr;
  logic [NUM_QUEUES-1:0]               poppable;
  logic [NUM_QUEUES-1:0]               engine_hit;
  logic [NUM_QUEUES-1:0]               trim_hit;

  // SRAM ports
  logic [NUM_SRAMS-1:0]                read_enable;
  logic [1:0][6:0]                     group_read_addr;
  logic [NUM_SRAMS-1:0][63:0]          read_data;
  logic [NUM_SRAMS-1:0]                link_here;
  logic [NUM_SRAMS-1:0]                desc_here;
  logic [NUM_SRAMS-1:0]                write_enable;
  logic [NUM_SRAMS-1:0][6:0]           write_addr;
  logic [NUM_SRAMS-1:0][63:0]          write_data;
  logic [NUM_SRAMS-1:0][63:0]          write_mask;

  // refill
  logic [NUM_QUEUES-1:0]               first_mask;
  logic [1:0][NUM_QUEUES-1:0]          group_request;
  logic [1:0][NUM_QUEUES-1:0]          group_grant;
  desc_t [1:0]                         refill_desc;

  // one bit for each pair of sources r < s: r's append was offered first
  function automatic int pair(input int r, input int s);
    return r + s - 1;
  endfunction

  logic [NUM_SOURCES-1:0][2:0]         head_sram;
  logic [NUM_SOURCES-1:0][NUM_SRAMS-1:0] link_sram;

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      head_sram[s] = in_head[s][ADDR_BITS-1 -: 3];
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      in_valid[s] = app_valid[s];
      in_qid[s] = app_qid[s];
      in_head[s] = app_head[s];
      in_body[s] = app_desc[s][BODY_BITS-1:0];
    end
  end

  // One append per queue and cycle, and a new descriptor is written in the cycle it is applied,
  // so of two appends to one queue, or with heads in one SRAM, one goes ahead and the other waits.
  // The one offered first goes ahead, and of two offered in the same cycle the lower source, so
  // appends offered in one cycle go in source order and no source starves another. A waiting
  // tail-link write to the head's SRAM, or the source's own one that cannot drain, holds the
  // append back too. Ready never depends on the source's own valid.
  always_comb begin
    for (int r = 0; r < NUM_SOURCES; r++) begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        if (r == s) begin
          ahead[r][s] = 1'b0;
        end else if (app_waited[r] && app_waited[s]) begin
          ahead[r][s] = (r < s) ? older[pair(r, s)] : !older[pair(s, r)];
        end else begin
          ahead[r][s] = app_waited[r] || (!app_waited[s] && r < s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_waited <= '0;
    end else begin
      app_waited <= app_valid & ~app_ready;
    end
    for (int r = 0; r < NUM_SOURCES; r++) begin
      for (int s = r + 1; s < NUM_SOURCES; s++) begin
        older[pair(r, s)] <= ahead[r][s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      same_queue_ahead[s] = 1'b0;
      same_sram_ahead[s] = 1'b0;
      for (int r = 0; r < NUM_SOURCES; r++) begin
        if (ahead[r][s]) begin
          same_queue_ahead[s] = same_queue_ahead[s] | (in_valid[r] & (in_qid[r] == in_qid[s]));
          same_sram_ahead[s] = same_sram_ahead[s] | (in_valid[r] & (head_sram[r] == head_sram[s]));
        end
      end
      link_blocks[s] = 1'b0;
      for (int r = 0; r < NUM_SOURCES; r++) begin
        link_blocks[s] = link_blocks[s] | (link_valid[r] & link_sram[r][head_sram[s]]);
      end
    end
  end

  // tail-link writes to one SRAM drain oldest first, lower source first among equals
  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      link_drain[s] = link_valid[s];
      for (int r = 0; r < NUM_SOURCES; r++) begin
        if (r != s) begin
          if (link_valid[r] && (link_sram[r] & link_sram[s]) != '0
              && ((link_waited[r] && !link_waited[s]) || (link_waited[r] == link_waited[s] && r < s))) begin
            link_drain[s] = 1'b0;
          end
        end
      end
    end
  end

  assign app_ready = {NUM_SOURCES{rst_n}} & ~same_queue_ahead & ~same_sram_ahead & ~link_blocks
                     & ~(link_valid & ~link_drain);
  assign accept = in_valid & app_ready;

  // Every append writes its descriptor, also one that the head cache takes, because a follow
  // slot that cannot be filled while its head lands is refilled from that word.
  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      desc_write[s] = accept[s];
      link_load[s] = accept[s] & queue_need_link[in_qid[s]];
      source_tail[s] = queue_tail[in_qid[s]];
    end
  end

  // appends by queue
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_offer[q] = 1'b0;
      queue_app[q] = 1'b0;
      queue_app_head[q] = '0;
      queue_app_desc[q] = '0;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        if (in_valid[s] && !same_queue_ahead[s] && in_qid[s] == 4'(q)) begin
          queue_offer[q] = 1'b1;
          queue_app[q] = accept[s];
          queue_app_head[q] = in_head[s];
          queue_app_desc[q][BODY_BITS-1:0] = in_body[s];
        end
      end
    end
  end

  // tail-link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      link_waited <= '0;
      seen_valid <= '0;
    end else begin
      link_valid <= link_load | (link_valid & ~link_drain);
      link_waited <= ~link_load & link_valid & ~link_drain;
      seen_valid <= link_valid;
    end
  end

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_link
    logic link_clk;

    dbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_load[s]),
      .test_enable (scan_en),
      .gclk        (link_clk)
    );

    addr_t                 addr_q;
    addr_t                 next_q;
    logic [NUM_SRAMS-1:0]  sram_q;

    // the SRAM is kept decoded too, because it selects the write port's mask, 64 pins a macro
    always_ff @(posedge link_clk) begin
      addr_q <= source_tail[s];
      next_q <= in_head[s];
      sram_q <= NUM_SRAMS'(1) << source_tail[s][ADDR_BITS-1 -: 3];
    end

    assign link_addr[s] = addr_q;
    assign link_next[s] = next_q;
    assign link_sram[s] = sram_q;
  end

  always_ff @(posedge clk) begin
    seen_addr <= link_addr;
    seen_next <= link_next;
  end

  // SRAM write ports: a waiting tail link first, else the new descriptor of the source whose
  // head lies in the SRAM and that no other append with a head there goes ahead of. The pick is
  // made on decoded SRAM numbers, so that few gates lie between an append and the write pins.
  logic [NUM_SOURCES-1:0][NUM_SRAMS-1:0] head_here;
  logic [NUM_SOURCES-1:0][NUM_SRAMS-1:0] desc_pick;

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      for (int k = 0; k < NUM_SRAMS; k++) begin
        head_here[s][k] = in_valid[s] & (head_sram[s] == 3'(k));
      end
    end
    for (int s = 0; s < NUM_SOURCES; s++) begin
      desc_pick[s] = head_here[s];
      for (int r = 0; r < NUM_SOURCES; r++) begin
        if (r != s) begin
          desc_pick[s] = desc_pick[s] & ~(head_here[r] & {NUM_SRAMS{ahead[r][s]}});
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_SRAMS; k++) begin
      logic [6:0]  link_word;
      addr_t       link_value;
      logic [6:0]  desc_word;
      body_t       desc_value;
      link_here[k] = 1'b0;
      desc_here[k] = 1'b0;
      link_word = '0;
      link_value = '0;
      desc_word = '0;
      desc_value = '0;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        if (link_valid[s] && link_sram[s][k]) begin
          link_here[k] = 1'b1;
          if (link_drain[s]) begin
            link_word = link_addr[s][6:0];
            link_value = link_next[s];
          end
        end
        desc_word = desc_word | (in_head[s][6:0] & {7{desc_pick[s][k]}});
        desc_value = desc_value | (in_body[s] & {BODY_BITS{desc_pick[s][k]}});
        desc_here[k] = desc_here[k] | (desc_pick[s][k] & desc_write[s]);
      end
      write_enable[k] = link_here[k] | desc_here[k];
      write_addr[k] = link_here[k] ? link_word : desc_word;
      write_data[k] = {link_value, desc_value};
      write_mask[k] = link_here[k] ? NEXT_MASK : BODY_MASK;
    end
  end

  // queues
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    dbm_qmgr_queue #(
      .CLASS (3'(q % NUM_CLASSES))
    ) u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .app_offer       (queue_offer[q]),
      .app_valid       (queue_app[q]),
      .app_head        (queue_app_head[q]),
      .app_desc        (queue_app_desc[q]),
      .pop             (queue_pop[q]),
      .fetch_grant     ({group_grant[1][q], group_grant[0][q]}),
      .refill_desc     (refill_desc),
      .nonempty        (nonempty[q]),
      .head_valid      (queue_head_valid[q]),
      .head_slot       (queue_head_slot[q]),
      .head_addr       (queue_head_addr[q]),
      .cached_body     (queue_body[q]),
      .tail            (queue_tail[q]),
      .need_link_write (queue_need_link[q]),
      .fetch_request   (queue_fetch_request[q]),
      .fetch_addr      (queue_fetch_addr[q])
    );
  end

  // Pops. Engine e asks only for queues of egress port e, so its class picks the queue. Trim
  // pops only in a cycle in which the engine of the queue's port asks for no queue at all, so
  // that it can take that engine's response path.
  logic [1:0][2:0] response_class;

  assign poppable = ~nonempty | queue_head_valid;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      response_class[e] = pop_valid[e] ? pop_qid[e][2:0] : pop_qid[2][2:0];
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      engine_hit[q] = pop_valid[q / NUM_CLASSES] && pop_qid[q / NUM_CLASSES][2:0] == 3'(q % NUM_CLASSES);
      trim_hit[q] = pop_valid[2] && pop_qid[2] == 4'(q) && !pop_valid[q / NUM_CLASSES];
      queue_pop[q] = rst_n & (engine_hit[q] | trim_hit[q]) & queue_head_valid[q];
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      pop_grant[e] = rst_n & pop_valid[e] & poppable[{1'(e), pop_qid[e][2:0]}];
    end
    pop_grant[2] = rst_n & pop_valid[2] & poppable[pop_qid[2]] & !pop_valid[{1'b0, pop_qid[2][3]}];
  end

  // Responses during the cycle after the grant. The head descriptor is picked straight from the
  // slots of the port's queues, without a head multiplexer in each queue.
  logic [1:0][NUM_CLASSES-1:0][1:0] response_pick;
  cached_t [1:0]                    response_body;
  addr_t [1:0]                      response_head;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      response_body[e] = '0;
      response_head[e] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        logic asked;
        asked = response_class[e] == 3'(c);
        response_pick[e][c][0] = asked & !queue_head_slot[e * NUM_CLASSES + c];
        response_pick[e][c][1] = asked & queue_head_slot[e * NUM_CLASSES + c];
        response_head[e] = response_head[e] | (queue_head_addr[e * NUM_CLASSES + c] & {ADDR_BITS{asked}});
        for (int i = 0; i < 2; i++) begin
          response_body[e] = response_body[e]
                             | (queue_body[e * NUM_CLASSES + c][i] & {CACHED_BITS{response_pick[e][c][i]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_resp_valid <= '0;
    end else begin
      pop_resp_valid <= pop_grant;
    end
  end

  // The response registers hold the complement of the head and body, because the flops have
  // only an inverted output and the complement costs nothing at the multiplexer before them.
  // The class is the queue's own and the next field is not passed.
  addr_t [2:0]     response_head_n;
  cached_t [2:0]   response_body_n;
  logic [2:0][2:0] response_cls;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      pop_resp_empty[e] <= !nonempty[{1'(e), pop_qid[e][2:0]}];
      response_head_n[e] <= ~response_head[e];
      response_body_n[e] <= ~response_body[e];
      response_cls[e] <= pop_qid[e][2:0];
    end
    pop_resp_empty[2] <= !nonempty[pop_qid[2]];
    response_head_n[2] <= ~response_head[pop_qid[2][3]];
    response_body_n[2] <= ~response_body[pop_qid[2][3]];
    response_cls[2] <= pop_qid[2][2:0];
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      desc_t desc;
      desc = '0;
      {desc.cell1, desc.cell2, desc.count, desc.last_bytes, desc.lossless, desc.trimmed, desc.in_port,
       desc.ipv4, desc.arrival} = ~response_body_n[p];
      desc.cls = response_cls[p];
      pop_resp_head[p] = ~response_head_n[p];
      pop_resp_desc[p] = desc;
    end
  end

  // refill reads: the priority pointer moves by one queue every cycle
  always_ff @(posedge clk) begin
    if (!rst_n || first_mask == 16'h8000) begin
      first_mask <= '1;
    end else begin
      first_mask <= first_mask << 1;
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      group_request[0][q] = queue_fetch_request[q][0];
      group_request[1][q] = queue_fetch_request[q][1];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    dbm_qmgr_fetch #(
      .NUM_WRITERS (NUM_SOURCES)
    ) u_fetch (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (group_request[g]),
      .address     (queue_fetch_addr),
      .first_mask  (first_mask),
      .grant       (group_grant[g]),
      .read_enable (read_enable[4*g +: 4]),
      .read_addr   (group_read_addr[g]),
      .read_data   (read_data[4*g +: 4]),
      .link_valid  (seen_valid),
      .link_addr   (seen_addr),
      .link_next   (seen_next),
      .refill_desc (refill_desc[g])
    );
  end

  // descriptor SRAMs: SRAM {bank, index[7]}, word index[6:0]
  for (genvar k = 0; k < NUM_SRAMS; k++) begin : g_sram
    dbm_rf_128x64 u_sram (
      .clk   (clk),
      .ren   (read_enable[k]),
      .raddr (group_read_addr[k / 4]),
      .rdata (read_data[k]),
      .wen   (write_enable[k]),
      .waddr (write_addr[k]),
      .wdata (write_data[k]),
      .wmask (write_mask[k])
    );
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
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_check
    link_register_overflow: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
      link_load[s] |-> (!link_valid[s] || link_drain[s]));
    append_class_mismatch: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
      (app_valid[s] && app_ready[s]) |-> (app_desc[s].cls == app_qid[s][2:0] && app_desc[s].next == '0));
  end

  for (genvar k = 0; k < NUM_SRAMS; k++) begin : g_check_sram
    // a new descriptor never meets a tail-link write, and no refill reads a word written now
    write_port_conflict: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
      !(link_here[k] && desc_here[k]));
    refill_meets_new_descriptor: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
      !(read_enable[k] && desc_here[k] && group_read_addr[k / 4] == write_addr[k]));
  end

  engine0_wrong_port: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    pop_valid[0] |-> !pop_qid[0][3]);
  engine1_wrong_port: assert property (@(posedge clk) disable iff (!(checks_on && rst_n))
    pop_valid[1] |-> pop_qid[1][3]);

endmodule
