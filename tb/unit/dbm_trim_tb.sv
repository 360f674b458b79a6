// Unit bench of the trim unit with a queue manager and read arbiter that grant at random
`timescale 1ns/1ps
module dbm_trim_tb;
  import dbm_pkg::*;

  localparam int TIMEOUT = 24;
  localparam int MAX_PACKETS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [NUM_QUEUES-1:0]                pfc_pause = '0;
  logic [NUM_QUEUES-1:0]                nonempty = '0;
  logic [7:0]                           cfg_lossless_mask = 8'h0F;
  logic                                 cfg_trim_enable = 1'b1;
  logic [2:0]                           cfg_trim_class = 3'd7;
  logic [15:0]                          cfg_trim_timeout = 16'(TIMEOUT);
  logic                                 pop_valid;
  logic [3:0]                           pop_qid;
  logic                                 pop_grant;
  logic                                 pop_resp_valid = 1'b0;
  logic                                 pop_resp_empty = 1'b0;
  addr_t                                pop_resp_head = '0;
  desc_t                                pop_resp_desc = '0;
  logic                                 app_valid;
  logic [3:0]                           app_qid;
  addr_t                                app_head;
  desc_t                                app_desc;
  logic                                 app_ready;
  logic                                 trim_req_valid;
  logic [1:0]                           trim_req_bank;
  logic [INDEX_BITS-1:0]                trim_req_index;
  logic                                 trim_req_link;
  logic                                 trim_req_free;
  logic                                 trim_req_grant;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  rd_link = '0;
  logic                                 trim_rel_valid;
  logic [COUNT_BITS-1:0]                trim_rel_count;
  logic                                 trim_rel_in_port;
  logic [2:0]                           trim_rel_cls;
  logic                                 trim_rel_lossless;
  logic                                 ev_trim;

  always #0.4165 clk = !clk;

  dbm_trim dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pfc_pause         (pfc_pause),
    .nonempty          (nonempty),
    .cfg_lossless_mask (cfg_lossless_mask),
    .cfg_trim_enable   (cfg_trim_enable),
    .cfg_trim_class    (cfg_trim_class),
    .cfg_trim_timeout  (cfg_trim_timeout),
    .pop_valid         (pop_valid),
    .pop_qid           (pop_qid),
    .pop_grant         (pop_grant),
    .pop_resp_valid    (pop_resp_valid),
    .pop_resp_empty    (pop_resp_empty),
    .pop_resp_head     (pop_resp_head),
    .pop_resp_desc     (pop_resp_desc),
    .app_valid         (app_valid),
    .app_qid           (app_qid),
    .app_head          (app_head),
    .app_desc          (app_desc),
    .app_ready         (app_ready),
    .trim_req_valid    (trim_req_valid),
    .trim_req_bank     (trim_req_bank),
    .trim_req_index    (trim_req_index),
    .trim_req_link     (trim_req_link),
    .trim_req_free     (trim_req_free),
    .trim_req_grant    (trim_req_grant),
    .rd_link           (rd_link),
    .trim_rel_valid    (trim_rel_valid),
    .trim_rel_count    (trim_rel_count),
    .trim_rel_in_port  (trim_rel_in_port),
    .trim_rel_cls      (trim_rel_cls),
    .trim_rel_lossless (trim_rel_lossless),
    .ev_trim           (ev_trim)
  );

  // packets in the queues: head cell and descriptor, and the cells behind the descriptor
  addr_t  queue_head[NUM_QUEUES][MAX_PACKETS];
  desc_t  queue_desc[NUM_QUEUES][MAX_PACKETS];
  int     queue_size[NUM_QUEUES];
  addr_t  link_of[1024];
  bit     used[1024];
  bit     freed[1024];
  int     cells_in_use = 0;

  // packet being trimmed, as the bench saw it popped
  bit     trimming = 1'b0;
  addr_t  cells[256];
  desc_t  trim_desc;
  logic [3:0] trim_qid;
  int     requests_seen;
  int     frees_seen;

  // link reads in flight: bank and link, by the cycle they must show
  logic [NUM_BANKS-1:0] link_due[4];
  addr_t [NUM_BANKS-1:0] link_value[4];

  // handshakes of the last sample
  logic   popped = 1'b0;
  logic   allow_pop = 1'b0;
  logic   allow_request = 1'b0;
  logic   allow_append = 1'b0;
  logic   request_taken = 1'b0;
  logic   append_taken = 1'b0;

  // what the unit sees: registered pause, queue status and lossless mask
  logic [NUM_QUEUES-1:0] pause_seen = '0;
  int     paused_for[NUM_QUEUES];

  longint cycle = 0;
  int     errors = 0;
  int     trimmed = 0;
  int     trimmed_lossy = 0;
  int     engine_pops = 0;
  int     empty_answers = 0;
  int     link_reads = 0;
  int     withdrawn = 0;
  int     pause_ends = 0;
  int     long_packets = 0;
  bit     pop_pending = 1'b0;
  int     resets_mid_trim = 0;
  int     reset_cycles = 0;
  logic [NUM_QUEUES-1:0] paused_before = '0;
  logic   appended_before = 1'b0;

  assign pop_grant = rst_n & pop_valid & allow_pop;
  assign trim_req_grant = rst_n & trim_req_valid & allow_request;
  assign app_ready = rst_n & allow_append;

  function automatic addr_t new_address();
    addr_t address;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      address = addr_t'($urandom_range(1023));
      if (!used[address]) begin
        used[address] = 1'b1;
        cells_in_use++;
        freed[address] = 1'b0;
        return address;
      end
    end
    $error("no free address");
    return '0;
  endfunction

  // a packet of random length into a queue, with its links
  task automatic add_packet(input int qid);
    int length;
    addr_t packet_cells[256];
    desc_t desc;
    if (queue_size[qid] == MAX_PACKETS) begin
      return;
    end
    length = ($urandom_range(3) == 0) ? $urandom_range(1, 255) : $urandom_range(1, 8);
    if (cells_in_use + length > 900) begin
      return;
    end
    for (int i = 0; i < length; i++) begin
      packet_cells[i] = new_address();
    end
    for (int i = 0; i + 3 < length; i++) begin
      link_of[packet_cells[i]] = packet_cells[i + 3];
    end
    desc = desc_t'({$urandom, $urandom});
    desc.next = '0;
    desc.cell1 = packet_cells[1];
    desc.cell2 = packet_cells[2];
    desc.count = COUNT_BITS'(length);
    desc.cls = 3'(qid % 8);
    // a packet admitted before its class was made lossless is charged lossy
    desc.lossless = $urandom_range(3) != 0;
    desc.trimmed = 1'b0;
    queue_head[qid][queue_size[qid]] = packet_cells[0];
    queue_desc[qid][queue_size[qid]] = desc;
    queue_size[qid]++;
  endtask

  task automatic remove_head(input int qid);
    for (int i = 1; i < queue_size[qid]; i++) begin
      queue_head[qid][i - 1] = queue_head[qid][i];
      queue_desc[qid][i - 1] = queue_desc[qid][i];
    end
    queue_size[qid]--;
  endtask

  // the cells of a packet, from its descriptor and links
  task automatic walk(input addr_t head, input desc_t desc);
    cells[0] = head;
    cells[1] = desc.cell1;
    cells[2] = desc.cell2;
    for (int i = 3; i < int'(desc.count); i++) begin
      cells[i] = link_of[cells[i - 3]];
    end
  endtask

  // a packet dequeued by an engine: its cells go back to the pool
  task automatic release_packet(input addr_t head, input desc_t desc);
    addr_t packet_cells[256];
    packet_cells[0] = head;
    packet_cells[1] = desc.cell1;
    packet_cells[2] = desc.cell2;
    for (int i = 0; i < int'(desc.count); i++) begin
      if (i >= 3) begin
        packet_cells[i] = link_of[packet_cells[i - 3]];
      end
      used[packet_cells[i]] = 1'b0;
      cells_in_use--;
    end
  endtask

  // checks at the sample point, 0.1 ns after the falling edge
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      #0.1;

      // outputs are quiet from the first reset edge on, and the packet in hand is dropped
      if (!rst_n) begin
        if (reset_cycles > 0 && (pop_valid || app_valid || trim_req_valid || trim_rel_valid || ev_trim)) begin
          $error("trim active during reset");
          errors++;
        end
        if (trimming) begin
          resets_mid_trim++;
        end
        trimming = 1'b0;
        pop_pending = 1'b0;
        reset_cycles++;
      end else begin
        reset_cycles = 0;
      end

      // pop
      popped = pop_valid & pop_grant;
      if (pop_valid && !dut.paused[pop_qid] && !paused_before[pop_qid]) begin
        $error("pop of queue %0d, which is not paused", pop_qid);
        errors++;
      end
      if (pop_valid && !pop_pending) begin
        pop_pending = 1'b1;
        if (paused_for[pop_qid] < TIMEOUT) begin
          $error("queue %0d popped after %0d paused cycles", pop_qid, paused_for[pop_qid]);
          errors++;
        end
        if (cfg_lossless_mask[pop_qid[2:0]] == 1'b0) begin
          $error("pop of lossy queue %0d", pop_qid);
          errors++;
        end
        if (trimming) begin
          $error("pop of queue %0d while a packet is still being trimmed", pop_qid);
          errors++;
        end
      end
      if (!pop_valid && pop_pending && !popped) begin
        withdrawn++;
      end
      if (!pop_valid || popped) begin
        pop_pending = 1'b0;
      end

      // link reads and frees
      request_taken = trim_req_valid & trim_req_grant;
      if (request_taken) begin
        addr_t address;
        int index;
        address = {trim_req_bank, trim_req_index};
        index = -1;
        for (int i = 0; i < int'(trim_desc.count); i++) begin
          if (cells[i] == address) begin
            index = i;
          end
        end
        requests_seen++;
        if ($test$plusargs("trace")) $display("%0d: request %0h link %0b free %0b (cell %0d of %0d)", cycle, address, trim_req_link, trim_req_free, index, trim_desc.count);
        if (!trimming || index < 0) begin
          $error("request for cell %0h outside the packet being trimmed", address);
          errors++;
        end else begin
          if (trim_req_free != (index != 0)) begin
            $error("cell %0d of %0d: free %0b", index, trim_desc.count, trim_req_free);
            errors++;
          end
          if (trim_req_link != (index + 3 < int'(trim_desc.count))) begin
            $error("cell %0d of %0d: link read %0b", index, trim_desc.count, trim_req_link);
            errors++;
          end
          if (index == 0 && trim_desc.count < 4) begin
            $error("cell 0 read for a packet of %0d cells", trim_desc.count);
            errors++;
          end
          if (trim_req_free) begin
            if (freed[address]) begin
              $error("cell %0h freed twice", address);
              errors++;
            end
            freed[address] = 1'b1;
            frees_seen++;
          end
        end
        if (trim_req_link) begin
          link_reads++;
          link_due[3][trim_req_bank] = 1'b1;
          link_value[3][trim_req_bank] = link_of[address];
        end
      end

      // append, release and event
      append_taken = app_valid & app_ready;
      if (append_taken) begin
        if (!trimming) begin
          $error("append with no packet trimmed");
          errors++;
        end else begin
          if (frees_seen != int'(trim_desc.count) - 1) begin
            $error("append after %0d of %0d frees", frees_seen, int'(trim_desc.count) - 1);
            errors++;
          end
          if (app_qid != {trim_qid[3], cfg_trim_class} || app_head != cells[0]) begin
            $error("append to queue %0d head %0h, expected %0d and %0h", app_qid, app_head,
                   {trim_qid[3], cfg_trim_class}, cells[0]);
            errors++;
          end
          if (app_desc.count != 1 || !app_desc.trimmed || app_desc.lossless || app_desc.cls != cfg_trim_class
              || app_desc.next != '0 || app_desc.in_port != trim_desc.in_port || app_desc.ipv4 != trim_desc.ipv4
              || app_desc.arrival != trim_desc.arrival
              || app_desc.last_bytes != ((trim_desc.count == 1) ? trim_desc.last_bytes : 6'd0)) begin
            $error("appended descriptor %0h from %0h", app_desc, trim_desc);
            errors++;
          end
          for (int i = 0; i < int'(trim_desc.count); i++) begin
            used[cells[i]] = 1'b0;
            cells_in_use--;
          end
        end
      end
      if (trim_rel_valid != appended_before || ev_trim != appended_before) begin
        $error("release %0b and event %0b against append", trim_rel_valid, ev_trim);
        errors++;
      end
      if (trim_rel_valid) begin
        if (trim_rel_count != trim_desc.count || trim_rel_in_port != trim_desc.in_port
            || trim_rel_cls != trim_desc.cls || trim_rel_lossless != trim_desc.lossless) begin
          $error("release of %0d cells, port %0d, class %0d, lossless %0b, from a packet of %0d cells, port %0d, class %0d, lossless %0b",
                 trim_rel_count, trim_rel_in_port, trim_rel_cls, trim_rel_lossless,
                 trim_desc.count, trim_desc.in_port, trim_desc.cls, trim_desc.lossless);
          errors++;
        end
        trimming = 1'b0;
        trimmed++;
        trimmed_lossy = trimmed_lossy + int'(!trim_desc.lossless);
      end
      appended_before = append_taken;
      paused_before = dut.paused;

      @(negedge clk);
    end
  end

  // queue manager and read arbiter, driven 0.1 ns after the rising edge
  initial begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_size[q] = 0;
      paused_for[q] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      link_due[k] = '0;
    end
    forever begin
      @(posedge clk);
      #0.1;
      cycle++;

      // the pause as the unit sees it, one register late
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (pause_seen[q] && nonempty[q] && cfg_lossless_mask[q % 8]) begin
          paused_for[q]++;
        end else begin
          paused_for[q] = 0;
        end
      end
      pause_seen = pfc_pause;

      // pop response in the cycle after the grant
      pop_resp_valid = popped;
      pop_resp_empty = 1'b0;
      if (popped) begin
        if (queue_size[pop_qid] == 0) begin
          pop_resp_empty = 1'b1;
          empty_answers++;
        end else begin
          pop_resp_head = queue_head[pop_qid][0];
          pop_resp_desc = queue_desc[pop_qid][0];
          trim_qid = pop_qid;
          trim_desc = queue_desc[pop_qid][0];
          walk(queue_head[pop_qid][0], trim_desc);
          if ($test$plusargs("trace")) begin
            $display("%0d: trim pops queue %0d, %0d cells", cycle, pop_qid, trim_desc.count);
            for (int i = 0; i < int'(trim_desc.count); i++) $display("   cell %0d %0h", i, cells[i]);
          end
          trimming = 1'b1;
          requests_seen = 0;
          frees_seen = 0;
          if (trim_desc.count > 8) begin
            long_packets++;
          end
          remove_head(pop_qid);
        end
      end

      // links in flight move on, and the due one shows for one cycle only
      for (int b = 0; b < NUM_BANKS; b++) begin
        rd_link[b] = addr_t'($urandom);
        if (link_due[1][b]) begin
          rd_link[b] = link_value[1][b];
        end
      end
      link_due[0] = link_due[1];
      link_value[0] = link_value[1];
      link_due[1] = link_due[2];
      link_value[1] = link_value[2];
      link_due[2] = link_due[3];
      link_value[2] = link_value[3];
      link_due[3] = '0;

      // Engines take packets too, never in a cycle that trim was granted. They often go for the
      // queue that trim is waiting on, which empties it under a pending pop now and then.
      if (!popped && ($urandom_range(99) < 4 || (pop_valid && queue_size[pop_qid] == 1 && $urandom_range(99) < 30))) begin
        int q;
        q = (pop_valid && $urandom_range(1) == 0) ? int'(pop_qid) : $urandom_range(NUM_QUEUES - 1);
        if (queue_size[q] > 0) begin
          release_packet(queue_head[q][0], queue_desc[q][0]);
          remove_head(q);
          engine_pops++;
        end
      end

      // new packets into lossless queues
      if ($urandom_range(99) < 6) begin
        add_packet(8 * $urandom_range(1) + $urandom_range(3));
      end

      // pauses change now and then
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if ($urandom_range(999) < 8) begin
          if (pfc_pause[q] && trimming && trim_qid == 4'(q)) begin
            pause_ends++;
          end
          pfc_pause[q] = !pfc_pause[q];
        end
      end

      for (int q = 0; q < NUM_QUEUES; q++) begin
        nonempty[q] = queue_size[q] > 0;
      end

      allow_pop = $urandom_range(99) < 60;
      allow_request = $urandom_range(99) < 50;
      allow_append = $urandom_range(99) < 50;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (20000) @(posedge clk);

    // core reset while a packet is being trimmed
    wait (trimming && dut.state == 3);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (40000) @(posedge clk);
    cfg_trim_enable = 1'b0;
    repeat (3000) @(posedge clk);
    if (dut.state != 0 || pop_valid) begin
      $error("trim still running after it was disabled");
      errors++;
    end
    $display("trimmed %0d (%0d charged lossy), engine pops %0d, empty answers %0d, link reads %0d, withdrawn pops %0d, pauses ended mid-trim %0d, long packets %0d",
             trimmed, trimmed_lossy, engine_pops, empty_answers, link_reads, withdrawn, pause_ends, long_packets);
    if (trimmed < 100 || trimmed_lossy == 0 || empty_answers == 0 || withdrawn == 0 || pause_ends == 0
        || long_packets == 0 || resets_mid_trim == 0) begin
      $error("the run missed a case");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
