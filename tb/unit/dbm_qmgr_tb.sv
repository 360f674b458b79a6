// Unit bench of the queue manager against a model of its queues
`timescale 1ns/1ps
module dbm_qmgr_tb;
  import dbm_pkg::*;

  localparam int SOURCES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [2:0]                app_valid = '0;
  logic [2:0]                app_ready;
  logic [2:0][3:0]           app_qid = '0;
  logic [2:0][ADDR_BITS-1:0] app_head = '0;
  desc_t [2:0]               app_desc = '0;
  logic [2:0]                pop_valid = '0;
  logic [2:0][3:0]           pop_qid = '0;
  logic [2:0]                pop_grant;
  logic [2:0]                pop_resp_valid;
  logic [2:0]                pop_resp_empty;
  logic [2:0][ADDR_BITS-1:0] pop_resp_head;
  desc_t [2:0]               pop_resp_desc;
  logic [NUM_QUEUES-1:0]     nonempty;

  always #0.4165 clk = !clk;

  dbm_qmgr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .app_valid      (app_valid),
    .app_ready      (app_ready),
    .app_qid        (app_qid),
    .app_head       (app_head),
    .app_desc       (app_desc),
    .pop_valid      (pop_valid),
    .pop_qid        (pop_qid),
    .pop_grant      (pop_grant),
    .pop_resp_valid (pop_resp_valid),
    .pop_resp_empty (pop_resp_empty),
    .pop_resp_head  (pop_resp_head),
    .pop_resp_desc  (pop_resp_desc),
    .nonempty       (nonempty)
  );

  // model: per queue and source, a ring of the appends in handshake order
  localparam int LISTS = NUM_QUEUES * SOURCES;

  logic [ADDR_BITS-1:0] model_head[LISTS][1024];
  desc_t                model_desc[LISTS][1024];
  longint               model_cycle[LISTS][1024];
  int                   model_first[LISTS];
  int                   model_size[LISTS];
  bit      used[1024];
  int      in_model;
  longint  cycle = 0;
  int      errors = 0;
  int      appended = 0;
  int      popped = 0;
  int      empty_answers = 0;
  int      max_wait = 0;
  int      wait_count[SOURCES];

  // stimulus settings, changed by the phases
  int      app_percent = 60;
  int      pop_percent = 60;
  int      trim_percent = 20;
  int      queue_spread = 16;
  int      sram_spread = 8;
  bit      appends_on = 1'b1;
  bit      pops_on = 1'b1;
  bit      directed = 1'b0;
  bit      trace = 1'b0;
  bit      reset_seen = 1'b0;
  int      resets = 0;

  // pending responses of the grants in the previous cycle
  logic [2:0]       expect_valid = '0;
  logic [2:0][3:0]  expect_qid;
  logic [2:0]       expect_empty;

  // events that the random runs must reach
  int      seen_link_forward = 0;
  int      seen_fixed_landing = 0;
  int      seen_pop_on_landing = 0;
  int      seen_link_block = 0;
  int      seen_same_queue = 0;
  int      seen_trim_yield = 0;
  int      seen_trim_port_wait = 0;
  int      seen_late_follow = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [ADDR_BITS-1:0] new_address();
    logic [ADDR_BITS-1:0] address;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      address = ADDR_BITS'($urandom_range(1023));
      address[9:7] = 3'($urandom_range(sram_spread - 1));
      if (!used[address]) begin
        used[address] = 1'b1;
        return address;
      end
    end
    $error("no free address");
    return '0;
  endfunction

  function automatic int list(input logic [3:0] qid, input int source);
    return int'(qid) * SOURCES + source;
  endfunction

  function automatic desc_t random_desc(input logic [3:0] qid);
    desc_t desc;
    desc = desc_t'({$urandom, $urandom});
    desc.next = '0;
    desc.cls = qid[2:0];
    return desc;
  endfunction

  // The expected head of a queue: appends are linked in the order of their handshakes, so the
  // popped head must be the oldest append of the queue over all sources.
  task automatic check_pop(input int source, input logic [3:0] qid, input logic [ADDR_BITS-1:0] head,
                           input desc_t desc);
    int from = -1;
    desc_t expected;
    for (int s = 0; s < SOURCES; s++) begin
      if (model_size[list(qid, s)] > 0 && model_head[list(qid, s)][model_first[list(qid, s)]] == head) begin
        from = s;
      end
    end
    if (from < 0) begin
      $error("pop %0d of queue %0d returned head %0h, which no source has at its head", source, qid, head);
      errors++;
      return;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (s != from && model_size[list(qid, s)] > 0
          && model_cycle[list(qid, s)][model_first[list(qid, s)]] <= model_cycle[list(qid, from)][model_first[list(qid, from)]]) begin
        $error("queue %0d: head %0h of source %0d went before an older append of source %0d", qid, head, from, s);
        errors++;
      end
    end
    expected = model_desc[list(qid, from)][model_first[list(qid, from)]];
    if (desc[63-ADDR_BITS:0] != expected[63-ADDR_BITS:0]) begin
      $error("queue %0d head %0h: descriptor %0h, expected %0h", qid, head, desc, expected);
      errors++;
    end
    model_first[list(qid, from)] = (model_first[list(qid, from)] + 1) % 1024;
    model_size[list(qid, from)]--;
    used[head] = 1'b0;
    in_model--;
    popped++;
  endtask

  function automatic int queue_size(input int qid);
    int size = 0;
    for (int s = 0; s < SOURCES; s++) begin
      size += model_size[list(qid, s)];
    end
    return size;
  endfunction

  function automatic longint oldest(input int qid);
    longint first = cycle;
    for (int s = 0; s < SOURCES; s++) begin
      if (model_size[list(qid, s)] > 0 && model_cycle[list(qid, s)][model_first[list(qid, s)]] < first) begin
        first = model_cycle[list(qid, s)][model_first[list(qid, s)]];
      end
    end
    return first;
  endfunction

  // gaps between grants of one pop source
  longint last_grant[3];
  int     gap_max[3];

  // handshakes seen at the last sample, which the rising edge after it took
  logic [2:0] taken_app = '0;
  logic [2:0] taken_pop = '0;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Stimulus changes 0.1 ns after the rising edge, and the checker samples 0.1 ns after the
  // falling edge, where inputs, ready and grant are settled for the next rising edge.
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      #0.1;

      // responses to last cycle's grants
      for (int p = 0; p < 3; p++) begin
        if (pop_resp_valid[p] != expect_valid[p]) begin
          $error("pop %0d: response valid %0b, expected %0b", p, pop_resp_valid[p], expect_valid[p]);
          errors++;
        end
        if (expect_valid[p]) begin
          if (pop_resp_empty[p] != expect_empty[p]) begin
            $error("pop %0d of queue %0d: empty %0b against nonempty", p, expect_qid[p], pop_resp_empty[p]);
            errors++;
          end else if (pop_resp_empty[p]) begin
            empty_answers++;
            // an empty answer is fine only while the queue's appends are still on their way in
            if (queue_size(expect_qid[p]) > 0 && cycle - oldest(expect_qid[p]) > 40) begin
              $error("queue %0d answered empty with an append %0d cycles old", expect_qid[p],
                     cycle - oldest(expect_qid[p]));
              errors++;
            end
          end else begin
            if (pop_resp_desc[p].cls != expect_qid[p][2:0]) begin
              $error("pop %0d: class %0d from queue %0d", p, pop_resp_desc[p].cls, expect_qid[p]);
              errors++;
            end
            check_pop(p, expect_qid[p], pop_resp_head[p], pop_resp_desc[p]);
          end
        end
      end

      // A core reset empties every queue, and nothing is taken while it lasts. Appends still
      // offered keep their cells for after the reset.
      if (!rst_n) begin
        if (app_ready != '0 || pop_grant != '0) begin
          $error("ready %b or grant %b during reset", app_ready, pop_grant);
          errors++;
        end
        if (!reset_seen) begin
          for (int l = 0; l < LISTS; l++) begin
            model_first[l] = 0;
            model_size[l] = 0;
          end
          in_model = 0;
          for (int a = 0; a < 1024; a++) begin
            used[a] = 1'b0;
          end
          for (int s = 0; s < SOURCES; s++) begin
            if (app_valid[s]) begin
              used[app_head[s]] = 1'b1;
            end
          end
          resets++;
        end
        reset_seen = 1'b1;
      end else begin
        reset_seen = 1'b0;
      end

      // grants of this cycle (inputs were set at the previous falling edge)
      for (int p = 0; p < 3; p++) begin
        expect_valid[p] = pop_valid[p] & pop_grant[p];
        expect_qid[p] = pop_qid[p];
        expect_empty[p] = !nonempty[pop_qid[p]];
        if (pop_grant[p] && !pop_valid[p]) begin
          $error("grant %0d without a request", p);
          errors++;
        end
        taken_pop[p] = pop_valid[p] & pop_grant[p];
        if (trace && taken_pop[p]) begin
          $display("%0d: pop %0d queue %0d%s", cycle, p, pop_qid[p], nonempty[pop_qid[p]] ? "" : " empty");
        end
        if (pop_valid[p] && pop_grant[p]) begin
          if (cycle - last_grant[p] > gap_max[p]) begin
            gap_max[p] = int'(cycle - last_grant[p]);
          end
          last_grant[p] = cycle;
        end
      end
      // trim pops only while the engine of its queue's port asks for nothing
      if (pop_valid[2] && pop_valid[pop_qid[2][3]]) begin
        if (pop_qid[pop_qid[2][3]] == pop_qid[2]) begin
          seen_trim_yield++;
        end else begin
          seen_trim_port_wait++;
        end
        if (pop_grant[2]) begin
          $error("trim was granted queue %0d while engine %0d asked for queue %0d", pop_qid[2],
                 pop_qid[2][3], pop_qid[pop_qid[2][3]]);
          errors++;
        end
      end

      // append handshakes of this cycle
      for (int s = 0; s < SOURCES; s++) begin
        taken_app[s] = app_valid[s] & app_ready[s];
        if (trace && app_valid[s] && app_ready[s]) begin
          $display("%0d: append %0d queue %0d head %0h", cycle, s, app_qid[s], app_head[s]);
        end
        if (app_valid[s] && app_ready[s]) begin
          int l;
          int last;
          l = list(app_qid[s], s);
          last = (model_first[l] + model_size[l]) % 1024;
          model_head[l][last] = app_head[s];
          model_desc[l][last] = app_desc[s];
          model_cycle[l][last] = cycle;
          model_size[l]++;
          in_model++;
          appended++;
          wait_count[s] = 0;
        end else if (app_valid[s]) begin
          wait_count[s]++;
          if (wait_count[s] > max_wait) begin
            if (trace) $display("%0d: source %0d waited %0d: queue %0b sram %0b link %0b own %0b, head %0h, links %0h %0h %0h valid %b", cycle, s, wait_count[s],
              dut.same_queue_ahead[s], dut.same_sram_ahead[s], dut.link_blocks[s], dut.link_valid[s] & !dut.link_drain[s], app_head[s], dut.link_addr[0], dut.link_addr[1], dut.link_addr[2], dut.link_valid);
            max_wait = wait_count[s];
          end
        end
      end
      @(negedge clk);
    end
  end

  // random stimulus
  initial begin
    forever begin
      step();

      // new appends
      for (int s = 0; s < SOURCES && !directed; s++) begin
        if (!app_valid[s] || taken_app[s]) begin
          app_valid[s] = 1'b0;
          if (appends_on && in_model < 128 * sram_spread - 16 && $urandom_range(99) < app_percent) begin
            app_valid[s] = 1'b1;
            app_qid[s] = 4'($urandom_range(queue_spread - 1));
            app_head[s] = new_address();
            app_desc[s] = random_desc(app_qid[s]);
          end
        end
      end

      // new pops: engine e asks for queues of port e, trim for any queue
      for (int p = 0; p < 3 && !directed; p++) begin
        if (!pop_valid[p] || taken_pop[p]) begin
          pop_valid[p] = 1'b0;
          if (pops_on && $urandom_range(99) < (p == 2 ? trim_percent : pop_percent)) begin
            pop_valid[p] = 1'b1;
            pop_qid[p] = 4'($urandom_range(queue_spread - 1));
            if (p < 2) begin
              pop_qid[p][3] = 1'(p);
            end
          end
        end
      end
    end
  end

  // coverage of the hazards, read off the design
  logic [1:0]            probe_forward;
  logic [NUM_QUEUES-1:0] probe_fixed;
  logic [NUM_QUEUES-1:0] probe_pop_landing;
  logic [NUM_QUEUES-1:0] probe_late_follow;

  for (genvar g = 0; g < 2; g++) begin : g_probe_group
    assign probe_forward[g] = (|dut.g_group[g].u_fetch.link_hit) && (|dut.g_group[g].u_fetch.landing_sram);
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_probe_queue
    assign probe_fixed[q] = (dut.g_queue[q].u_queue.head_landing & dut.g_queue[q].u_queue.head_fixed)
                            | (dut.g_queue[q].u_queue.follow_landing & dut.g_queue[q].u_queue.follow_fixed);
    assign probe_pop_landing[q] = dut.queue_pop[q] && dut.g_queue[q].u_queue.follow_landing;
    // an append to a queue of one while its head lands: the follower is refilled from the SRAM
    assign probe_late_follow[q] = dut.queue_app[q] && dut.g_queue[q].u_queue.only_one
                                  && dut.g_queue[q].u_queue.head_landing;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      seen_link_forward += $countones(probe_forward);
      seen_fixed_landing += $countones(probe_fixed);
      seen_pop_on_landing += $countones(probe_pop_landing);
      seen_late_follow += $countones(probe_late_follow);
      if (|(dut.in_valid & dut.link_blocks)) begin
        seen_link_block++;
      end
      if (|(dut.in_valid & dut.same_queue_ahead)) begin
        seen_same_queue++;
      end
    end
  end

  // one queue drained as fast as the manager allows: pops at least every second cycle
  task automatic directed_rate();
    appends_on = 1'b0;
    pops_on = 1'b0;
    while (app_valid != '0 || pop_valid != '0) begin
      step();
    end
    directed = 1'b1;
    repeat (10) step();
    for (int i = 0; i < 40; i++) begin
      app_valid[0] = 1'b1;
      app_qid[0] = 4'd5;
      app_head[0] = new_address();
      app_desc[0] = random_desc(4'd5);
      do step(); while (!taken_app[0]);
    end
    app_valid[0] = 1'b0;
    repeat (20) step();
    pop_valid[0] = 1'b1;
    pop_qid[0] = 4'd5;
    last_grant[0] = cycle;
    gap_max[0] = 0;
    while (queue_size(5) > 0) begin
      step();
    end
    pop_valid[0] = 1'b0;
    directed = 1'b0;
    $display("directed rate: longest gap between grants %0d cycles", gap_max[0]);
    if (gap_max[0] > 2) begin
      $error("queue popped less often than every second cycle (gap %0d)", gap_max[0]);
      errors++;
    end
  endtask

  // packets appended back to back into one queue while an engine drains it
  task automatic directed_drain();
    appends_on = 1'b0;
    pops_on = 1'b0;
    while (app_valid != '0 || pop_valid != '0) begin
      step();
    end
    directed = 1'b1;
    repeat (10) step();
    pop_valid[1] = 1'b1;
    pop_qid[1] = 4'd9;
    for (int i = 0; i < 200; i++) begin
      app_valid[i % 2] = 1'b1;
      app_qid[i % 2] = 4'd9;
      app_head[i % 2] = new_address();
      app_desc[i % 2] = random_desc(4'd9);
      do step(); while (!taken_app[i % 2]);
      app_valid[i % 2] = 1'b0;
    end
    repeat (20) step();
    pop_valid[1] = 1'b0;
    directed = 1'b0;
  endtask

  // core reset in mid-traffic, for a few cycles
  task automatic mid_reset(input int cycles);
    step();
    rst_n = 1'b0;
    repeat (cycles) step();
    rst_n = 1'b1;
  endtask

  task automatic drain_all();
    appends_on = 1'b0;
    pops_on = 1'b1;
    pop_percent = 100;
    trim_percent = 50;
    queue_spread = 16;
    for (int i = 0; i < 20000 && in_model > 0; i++) begin
      step();
    end
    pops_on = 1'b0;
    while (pop_valid != '0) begin
      step();
    end
    repeat (10) step();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    in_model = 0;
    wait (rst_n);

    // balanced traffic over all queues and SRAMs, with a core reset in the middle
    repeat (10000) @(negedge clk);
    mid_reset(3);
    repeat (10000) @(negedge clk);

    // few queues and SRAMs: long lists, write-port conflicts and same-queue appends
    queue_spread = 4;
    sram_spread = 2;
    app_percent = 80;
    pop_percent = 30;
    repeat (10000) @(negedge clk);
    mid_reset(1);
    repeat (10000) @(negedge clk);

    // pops outrunning appends: refills and landings under pops
    app_percent = 40;
    pop_percent = 90;
    trim_percent = 60;
    repeat (20000) @(negedge clk);
    sram_spread = 8;
    queue_spread = 16;

    drain_all();
    directed_rate();
    directed_drain();
    drain_all();

    if (in_model != 0) begin
      $error("%0d packets never came out", in_model);
      errors++;
    end
    // appends offered first go first, so no source waits long even under the stress phase
    if (max_wait > 24) begin
      $error("an append waited %0d cycles", max_wait);
      errors++;
    end
    if (nonempty != '0) begin
      $error("queues %0h still report packets", nonempty);
      errors++;
    end
    if (seen_link_forward == 0 || seen_fixed_landing == 0 || seen_pop_on_landing == 0
        || seen_link_block == 0 || seen_same_queue == 0 || seen_trim_yield == 0
        || seen_trim_port_wait == 0 || seen_late_follow == 0) begin
      $error("a hazard was never reached");
      errors++;
    end
    $display("appended %0d, popped %0d, empty answers %0d, longest append wait %0d cycles, core resets %0d",
             appended, popped, empty_answers, max_wait, resets);
    $display("link forwards %0d, fixed landings %0d, pops on landing %0d, link blocks %0d, same-queue waits %0d, trim yields %0d",
             seen_link_forward, seen_fixed_landing, seen_pop_on_landing, seen_link_block, seen_same_queue,
             seen_trim_yield);
    $display("trim waits for its port's engine %0d, followers refilled after a landing append %0d",
             seen_trim_port_wait, seen_late_follow);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
