// Unit bench of the read side: dequeue engines, read arbiter and egress registers
`timescale 1ns/1ps
module dbm_read_tb;
  import dbm_pkg::*;

  localparam int CELLS = 1 << ADDR_BITS;
  localparam int BANK_CELLS = 1 << INDEX_BITS;
  localparam int MAX_PACKETS = 65536;
  localparam logic [CELL_BITS-1:0] REWRITE_MASK = {{(CELL_BITS - 128){1'b0}}, {128{1'b1}}};

  // bank patterns of a packet's cells
  localparam int PATTERN_HOME = 0;
  localparam int PATTERN_ANY = 1;
  localparam int PATTERN_PAIR = 2;
  localparam int PATTERN_ONE = 3;
  localparam int PATTERN_STRIDE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4165 clk = !clk;

  // scheduler
  logic [1:0]                           sch_valid = '0;
  logic [1:0][2:0]                      sch_qid = '0;
  logic [1:0]                           sch_ready;
  logic [1:0]                           sch_empty;

  // queue manager
  logic [1:0]                           pop_valid;
  logic [1:0][3:0]                      pop_qid;
  logic [1:0]                           pop_grant;
  logic [1:0]                           pop_stall = '0;
  logic [1:0]                           pop_resp_valid = '0;
  logic [1:0]                           pop_resp_empty = '0;
  logic [1:0][ADDR_BITS-1:0]            pop_resp_head = '0;
  desc_t [1:0]                          pop_resp_desc = '0;

  // banks
  logic [NUM_BANKS-1:0]                 rd_block = '0;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  rd_link = '0;
  logic [NUM_BANKS-1:0][CELL_BITS-1:0]  rd_data = '0;
  logic [NUM_BANKS-1:0]                 rd_en;
  logic [NUM_BANKS-1:0]                 rd_link_en;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_index;
  logic [NUM_BANKS-1:0]                 rd_free;
  logic [NUM_BANKS-1:0]                 rd_rewrite;
  logic [NUM_BANKS-1:0]                 read_busy;

  // trim
  logic                                 trim_req_valid = 1'b0;
  logic [1:0]                           trim_req_bank = '0;
  logic [INDEX_BITS-1:0]                trim_req_index = '0;
  logic                                 trim_req_link = 1'b0;
  logic                                 trim_req_free = 1'b0;
  logic                                 trim_req_grant;

  // releases and egress
  logic [1:0]                           rel_valid;
  logic [1:0]                           rel_lossless;
  logic [1:0]                           rel_in_port;
  logic [1:0][2:0]                      rel_cls;
  logic [1:0]                           eg_valid;
  logic [1:0][CELL_BITS-1:0]            eg_data;
  logic [1:0][META_BITS-1:0]            eg_meta;

  assign pop_grant = pop_valid & ~pop_stall;

  dbm_read dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sch0_deq_valid (sch_valid[0]),
    .sch0_deq_qid   (sch_qid[0]),
    .sch0_deq_ready (sch_ready[0]),
    .sch0_deq_empty (sch_empty[0]),
    .sch1_deq_valid (sch_valid[1]),
    .sch1_deq_qid   (sch_qid[1]),
    .sch1_deq_ready (sch_ready[1]),
    .sch1_deq_empty (sch_empty[1]),
    .pop_valid      (pop_valid),
    .pop_qid        (pop_qid),
    .pop_grant      (pop_grant),
    .pop_resp_valid (pop_resp_valid),
    .pop_resp_empty (pop_resp_empty),
    .pop_resp_head  (pop_resp_head),
    .pop_resp_desc  (pop_resp_desc),
    .rd_block       (rd_block),
    .rd_link        (rd_link),
    .rd_data        (rd_data),
    .rd_en          (rd_en),
    .rd_link_en     (rd_link_en),
    .rd_index       (rd_index),
    .rd_free        (rd_free),
    .rd_rewrite     (rd_rewrite),
    .read_busy      (read_busy),
    .trim_req_valid (trim_req_valid),
    .trim_req_bank  (trim_req_bank),
    .trim_req_index (trim_req_index),
    .trim_req_link  (trim_req_link),
    .trim_req_free  (trim_req_free),
    .trim_req_grant (trim_req_grant),
    .rel_valid      (rel_valid),
    .rel_lossless   (rel_lossless),
    .rel_in_port    (rel_in_port),
    .rel_cls        (rel_cls),
    .eg0_valid      (eg_valid[0]),
    .eg0_data       (eg_data[0]),
    .eg0_meta       (eg_meta[0]),
    .eg1_valid      (eg_valid[1]),
    .eg1_data       (eg_data[1]),
    .eg1_meta       (eg_meta[1])
  );

  // phase settings, changed on the falling edge
  string phase_name = "reset";
  int    phase_packets = 0;
  int    phase_ports = 3;
  int    phase_min_cells = 1;
  int    phase_max_cells = 1;
  int    phase_pattern = PATTERN_ANY;
  int    phase_block_pct = 0;
  int    phase_stall_pct = 0;
  int    phase_trim_pct = 0;
  int    phase_trimmed_pct = 0;
  int    phase_request_pct = 100;
  int    phase_empty_pct = 0;
  bit    phase_clean = 1'b0;
  bit    phase_one_class = 1'b0;
  real   phase_min_rate = 0.0;
  int    phase_max_gap = 0;
  bit    request_in_reset = 1'b0;

  // packets
  int packet_count [MAX_PACKETS];
  int packet_first [MAX_PACKETS];
  int packet_cls [MAX_PACKETS];
  int packet_port [MAX_PACKETS];
  bit packet_lossless [MAX_PACKETS];
  bit packet_trimmed [MAX_PACKETS];
  bit packet_in_port [MAX_PACKETS];
  bit packet_ipv4 [MAX_PACKETS];
  int packet_arrival [MAX_PACKETS];
  int packet_last_bytes [MAX_PACKETS];
  bit packet_popped [MAX_PACKETS];
  bit packet_in_trim [MAX_PACKETS];
  int packet_next_read [MAX_PACKETS];
  int cell_list [$];
  int next_packet = 0;

  // cells and queues
  int cell_owner [CELLS];
  int cell_seq [CELLS];
  int cell_link [CELLS];
  int free_cells [NUM_BANKS][$];
  int queue_packets [16][$];

  // expected behaviour per egress port
  int request_qids [2][$];
  int request_times [2][$];
  bit request_idle [2][$];
  int expect_packets [2][$];
  int expect_times [2][$];
  bit expect_idle [2][$];
  int expect_seq [2];
  int expect_empty [2][$];
  int expect_release [2][$];
  bit pop_waiting [2];
  int pop_waiting_qid [2];

  // bank model
  bit                   link_pending [NUM_BANKS];
  int                   link_pending_value [NUM_BANKS];
  bit                   data_stage1_valid [NUM_BANKS];
  logic [CELL_BITS-1:0] data_stage1 [NUM_BANKS];
  bit                   data_stage2_valid [NUM_BANKS];
  logic [CELL_BITS-1:0] data_stage2 [NUM_BANKS];
  bit                   block_previous [NUM_BANKS];

  // trim model
  int trim_waiting [$];
  int trim_packet = -1;
  int trim_cell = 0;
  bit trim_free_next = 1'b0;
  int trim_known [256];
  bit trim_expect_valid [NUM_BANKS];
  int trim_expect_index [NUM_BANKS];
  bit trim_expect_link [NUM_BANKS];
  bit trim_expect_free [NUM_BANKS];
  bit trim_refused [NUM_BANKS];
  int trim_check_time [$];
  int trim_check_bank [$];
  int trim_check_value [$];

  // statistics
  int  cycle = 0;
  int  errors = 0;
  int  reset_edges = 0;
  int  idle_cycles = 0;
  bit  phase_done = 1'b0;
  int  cells_out [2];
  int  first_out [2];
  int  last_out [2];
  int  packets_out [2];
  int  empties_out [2];
  int  latency_max [2];
  int  idle_starts [2];
  int  idle_latency_max [2];
  int  trim_grants = 0;
  int  block_cycles = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, phase_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // cell contents from the packet and cell numbers
  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] x;
    x = (32'(a) * 32'h9E3779B1) ^ (32'(b) * 32'h85EBCA77) ^ (32'(c) * 32'hC2B2AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [CELL_BITS-1:0] cell_data(input int packet, input int seq);
    logic [CELL_BITS-1:0] data;
    for (int word = 0; word < CELL_BITS / 32; word++) begin
      data[32*word +: 32] = mix(packet, seq, word);
    end
    return data;
  endfunction

  function automatic logic [CELL_BITS-1:0] random_data();
    logic [CELL_BITS-1:0] data;
    for (int word = 0; word < CELL_BITS / 32; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic int packet_cell(input int packet, input int seq);
    return cell_list[packet_first[packet] + seq];
  endfunction

  function automatic bit expect_rewrite(input int packet, input int seq);
    return seq == 0 && packet_trimmed[packet] && packet_ipv4[packet];
  endfunction

  function automatic eg_meta_t expect_meta(input int packet, input int seq);
    eg_meta_t meta;
    bit last;
    last = seq == packet_count[packet] - 1;
    meta = '0;
    meta.sop = seq == 0;
    meta.eop = last;
    meta.cls = 3'(packet_cls[packet]);
    meta.ipv4 = packet_ipv4[packet];
    meta.last_bytes = last ? 6'(packet_last_bytes[packet]) : 6'd0;
    meta.count = 8'(packet_count[packet]);
    meta.seq = 8'(seq);
    meta.trimmed = packet_trimmed[packet];
    meta.lossless = packet_lossless[packet];
    meta.in_port = packet_in_port[packet];
    meta.arrival = 13'(packet_arrival[packet]);
    return meta;
  endfunction

  function automatic int port_queued(input int port);
    int total;
    total = 0;
    for (int cls = 0; cls < 8; cls++) begin
      total += queue_packets[port * 8 + cls].size();
    end
    return total;
  endfunction

  function automatic int free_total();
    int total;
    total = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      total += free_cells[bank].size();
    end
    return total;
  endfunction

  // model state after a reset
  task automatic reset_models();
    for (int address = 0; address < CELLS; address++) begin
      cell_owner[address] = -1;
      cell_seq[address] = 0;
      cell_link[address] = 0;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      free_cells[bank].delete();
      for (int index = 0; index < BANK_CELLS; index++) begin
        free_cells[bank].push_back(index);
      end
      link_pending[bank] = 1'b0;
      data_stage1_valid[bank] = 1'b0;
      data_stage2_valid[bank] = 1'b0;
      block_previous[bank] = 1'b0;
      trim_expect_valid[bank] = 1'b0;
      trim_refused[bank] = 1'b0;
    end
    for (int queue = 0; queue < 16; queue++) begin
      queue_packets[queue].delete();
    end
    for (int port = 0; port < 2; port++) begin
      request_qids[port].delete();
      request_times[port].delete();
      request_idle[port].delete();
      expect_packets[port].delete();
      expect_times[port].delete();
      expect_idle[port].delete();
      expect_empty[port].delete();
      expect_release[port].delete();
      expect_seq[port] = 0;
      pop_waiting[port] = 1'b0;
      last_out[port] = -1000;
    end
    trim_waiting.delete();
    trim_check_time.delete();
    trim_check_bank.delete();
    trim_check_value.delete();
    trim_packet = -1;
    trim_free_next = 1'b0;
    rd_block <= '0;
    pop_stall <= '0;
    pop_resp_valid <= '0;
    trim_req_valid <= 1'b0;
    if (request_in_reset) begin
      sch_valid <= 2'b11;
      sch_qid <= '0;
    end else begin
      sch_valid <= '0;
    end
  endtask

  // no transfer or command while the unit is in reset
  task automatic check_quiet();
    if (reset_edges >= 1) begin
      if (sch_ready !== '0) fail("scheduler ready during reset");
      if (sch_empty !== '0) fail("empty answer during reset");
      if (pop_valid !== '0) fail("pop during reset");
      if (rd_en !== '0 || rd_link_en !== '0 || rd_free !== '0) fail("bank command during reset");
      if (rel_valid !== '0) fail("release during reset");
      if (eg_valid !== '0) fail("egress cell during reset");
    end
  endtask

  // egress ports against the popped packets
  task automatic check_egress();
    for (int port = 0; port < 2; port++) begin
      if (eg_valid[port]) begin
        int packet;
        int seq;
        logic [CELL_BITS-1:0] data;
        if (expect_packets[port].size() == 0) begin
          fail($sformatf("egress %0d cell without a popped packet", port));
          continue;
        end
        packet = expect_packets[port][0];
        seq = expect_seq[port];
        data = cell_data(packet, seq);
        if (expect_rewrite(packet, seq)) begin
          data = data ^ REWRITE_MASK;
        end
        if (eg_data[port] !== data) fail($sformatf("egress %0d packet %0d cell %0d data", port, packet, seq));
        if (eg_meta[port] !== expect_meta(packet, seq)) begin
          fail($sformatf("egress %0d packet %0d cell %0d meta %h, expected %h", port, packet, seq, eg_meta[port],
                         expect_meta(packet, seq)));
        end
        // Without conflicts, reservations or pop stalls a first cell leaves 7 cycles after its transfer,
        // or in the cycle after the previous packet's last cell, and a packet's cells leave back to back.
        if (seq == 0) begin
          int transfer;
          int expected;
          transfer = expect_times[port][0];
          if (cycle - transfer > latency_max[port]) latency_max[port] = cycle - transfer;
          if (expect_idle[port][0]) begin
            idle_starts[port]++;
            if (cycle - transfer > idle_latency_max[port]) idle_latency_max[port] = cycle - transfer;
          end
          expected = transfer + 7;
          if (last_out[port] + 1 > expected) expected = last_out[port] + 1;
          if (phase_clean && cycle != expected) begin
            fail($sformatf("egress %0d packet %0d first cell at %0d, transfer %0d, expected %0d", port, packet, cycle,
                           transfer, expected));
          end
          if (phase_block_pct == 0 && phase_stall_pct == 0 && expect_idle[port][0] && cycle - transfer > 8) begin
            fail($sformatf("egress %0d packet %0d latency %0d after an idle transfer", port, packet, cycle - transfer));
          end
        end else if (phase_clean && cycle != last_out[port] + 1) begin
          fail($sformatf("egress %0d packet %0d gap before cell %0d", port, packet, seq));
        end else if (phase_max_gap != 0 && cycle - last_out[port] > phase_max_gap) begin
          fail($sformatf("egress %0d packet %0d waited %0d cycles for cell %0d", port, packet, cycle - last_out[port],
                         seq));
        end
        if (cells_out[port] == 0) first_out[port] = cycle;
        cells_out[port]++;
        last_out[port] = cycle;
        expect_seq[port]++;
        if (expect_seq[port] == packet_count[packet]) begin
          void'(expect_packets[port].pop_front());
          void'(expect_times[port].pop_front());
          void'(expect_idle[port].pop_front());
          expect_seq[port] = 0;
          packets_out[port]++;
        end
      end else begin
        if (eg_meta[port] != '0 || eg_data[port] != '0) fail($sformatf("egress %0d idle with nonzero data", port));
      end
    end
  endtask

  // empty answers and releases
  task automatic check_answers();
    for (int port = 0; port < 2; port++) begin
      check_empty(port);
      if (rel_valid[port]) begin
        int expected;
        if (expect_release[port].size() == 0) begin
          fail($sformatf("release %0d without a read", port));
        end else begin
          expected = expect_release[port].pop_front();
          if ({rel_lossless[port], rel_in_port[port], rel_cls[port]} != 5'(expected)) begin
            fail($sformatf("release %0d fields %b, expected %b", port,
                           {rel_lossless[port], rel_in_port[port], rel_cls[port]}, 5'(expected)));
          end
        end
      end
    end
  endtask

  task automatic check_empty(input int port);
    bit due;
    due = expect_empty[port].size() != 0 && expect_empty[port][0] == cycle;
    if (expect_empty[port].size() != 0 && expect_empty[port][0] < cycle) begin
      fail($sformatf("empty answer %0d missing", port));
      void'(expect_empty[port].pop_front());
    end
    if (sch_empty[port] && !due) fail($sformatf("empty answer %0d unexpected", port));
    if (!sch_empty[port] && due) fail($sformatf("empty answer %0d late", port));
    if (due) begin
      void'(expect_empty[port].pop_front());
      empties_out[port]++;
    end
  endtask

  // Behavioural banks: the link of a read in cycle t shows during t+2 and its data during t+3,
  // both counted from the cycle that the bank pins are driven. Other cycles show random values.
  task automatic bank_step();
    if ((rd_en & ~rd_free) != '0) fail("read without free");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int  address;
      bit  command;
      address = bank * BANK_CELLS + int'(rd_index[bank]);
      command = rd_en[bank] | rd_link_en[bank] | rd_free[bank] | rd_rewrite[bank];

      // outputs of the next cycle
      if (link_pending[bank]) begin
        rd_link[bank] <= ADDR_BITS'(link_pending_value[bank]);
      end else begin
        rd_link[bank] <= ADDR_BITS'($urandom);
      end
      if (data_stage2_valid[bank]) begin
        rd_data[bank] <= data_stage2[bank];
      end else begin
        rd_data[bank] <= random_data();
      end
      data_stage2_valid[bank] = data_stage1_valid[bank];
      data_stage2[bank] = data_stage1[bank];
      data_stage1_valid[bank] = 1'b0;
      link_pending[bank] = 1'b0;

      // commands of this cycle
      if (command && block_previous[bank]) fail($sformatf("bank %0d command in a cycle reserved by rd_block", bank));
      if (trim_expect_valid[bank]) begin
        if (rd_en[bank] || rd_rewrite[bank]) fail($sformatf("bank %0d read in the cycle of a trim command", bank));
        if (rd_link_en[bank] != trim_expect_link[bank] || rd_free[bank] != trim_expect_free[bank]) begin
          fail($sformatf("bank %0d trim command enables", bank));
        end
        if (int'(rd_index[bank]) != trim_expect_index[bank]) fail($sformatf("bank %0d trim index", bank));
      end else if (rd_en[bank]) begin
        int packet;
        int seq;
        packet = cell_owner[address];
        seq = cell_seq[address];
        if (packet < 0) begin
          fail($sformatf("bank %0d read of free cell %0d", bank, address));
        end else begin
          if (packet_in_trim[packet]) fail($sformatf("read of cell %0d held by trim", address));
          if (!packet_popped[packet]) fail($sformatf("read of cell %0d before its packet was popped", address));
          if (packet_next_read[packet] != seq) begin
            fail($sformatf("packet %0d read cell %0d, expected cell %0d", packet, seq, packet_next_read[packet]));
          end
          packet_next_read[packet] = seq + 1;
          if (rd_link_en[bank] != (seq + 3 < packet_count[packet])) begin
            fail($sformatf("packet %0d cell %0d link enable %0b", packet, seq, rd_link_en[bank]));
          end
          if (rd_rewrite[bank] != expect_rewrite(packet, seq)) begin
            fail($sformatf("packet %0d cell %0d rewrite %0b", packet, seq, rd_rewrite[bank]));
          end
        end
      end else if (command) begin
        fail($sformatf("bank %0d command without a grant", bank));
      end
      if (trim_refused[bank] && !rd_en[bank]) fail($sformatf("trim refused on idle bank %0d", bank));

      // apply
      if (rd_link_en[bank]) begin
        if (cell_owner[address] < 0) fail($sformatf("link read of free cell %0d", address));
        link_pending[bank] = 1'b1;
        link_pending_value[bank] = cell_link[address];
      end
      if (rd_en[bank]) begin
        data_stage1_valid[bank] = 1'b1;
        data_stage1[bank] = cell_data(cell_owner[address], cell_seq[address]);
        if (rd_rewrite[bank]) begin
          data_stage1[bank] = data_stage1[bank] ^ REWRITE_MASK;
        end
      end
      if (rd_free[bank]) begin
        if (cell_owner[address] < 0) begin
          fail($sformatf("double free of cell %0d", address));
        end else begin
          cell_owner[address] = -1;
          free_cells[bank].push_back(address % BANK_CELLS);
        end
      end
    end
    if (rd_en != read_busy) fail("read_busy differs from the issue registers");

    // write reservations for the next cycle
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bit block;
      block = $urandom_range(99) < phase_block_pct;
      block_previous[bank] = rd_block[bank];
      rd_block[bank] <= block;
      if (rd_block[bank]) block_cycles++;
    end
  endtask

  // Trim model: walks one packet at a time, reads the link of cell 0 and frees cells 1 to n-1,
  // reading each link before its cell is freed and using the returned link to find the cell three
  // places on.
  task automatic trim_step();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      trim_expect_valid[bank] = 1'b0;
      trim_refused[bank] = 1'b0;
    end

    // request of this cycle
    if (trim_req_valid) begin
      int bank;
      int address;
      bank = int'(trim_req_bank);
      address = bank * BANK_CELLS + int'(trim_req_index);
      if (trim_req_grant) begin
        trim_grants++;
        if (rd_block[bank]) fail("trim granted on a reserved bank");
        trim_expect_valid[bank] = 1'b1;
        trim_expect_index[bank] = int'(trim_req_index);
        trim_expect_link[bank] = trim_req_link;
        trim_expect_free[bank] = trim_req_free;
        if (trim_req_link) begin
          trim_check_time.push_back(cycle + 3);
          trim_check_bank.push_back(bank);
          trim_check_value.push_back(cell_link[address]);
          trim_known[trim_cell + 3] = cycle + 4;
        end
        if (trim_req_link && !trim_req_free && trim_cell != 0) begin
          trim_free_next = 1'b1;
        end else begin
          trim_free_next = 1'b0;
          trim_cell++;
        end
      end else if (!rd_block[bank]) begin
        trim_refused[bank] = 1'b1;
      end
    end else if (trim_req_grant) begin
      fail("trim grant without a request");
    end

    // links returned to trim
    while (trim_check_time.size() != 0 && trim_check_time[0] == cycle) begin
      int bank;
      int value;
      bank = trim_check_bank.pop_front();
      value = trim_check_value.pop_front();
      void'(trim_check_time.pop_front());
      if (int'(rd_link[bank]) != value) fail($sformatf("trim link from bank %0d", bank));
    end

    // next request
    if (!trim_req_valid || trim_req_grant) begin
      trim_req_valid <= 1'b0;
      if (trim_packet < 0 && trim_waiting.size() != 0) begin
        trim_packet = trim_waiting.pop_front();
        trim_cell = packet_count[trim_packet] > 3 ? 0 : 1;
        trim_free_next = 1'b0;
        for (int seq = 0; seq < 256; seq++) begin
          trim_known[seq] = seq < 3 ? 0 : 32'h7fffffff;
        end
      end
      if (trim_packet >= 0 && trim_cell >= packet_count[trim_packet]) begin
        finish_trim();
      end else if (trim_packet >= 0 && cycle + 1 >= trim_known[trim_cell]) begin
        int address;
        bit need_link;
        address = packet_cell(trim_packet, trim_cell);
        need_link = trim_cell + 3 < packet_count[trim_packet];
        trim_req_valid <= 1'b1;
        trim_req_bank <= 2'(address / BANK_CELLS);
        trim_req_index <= 8'(address % BANK_CELLS);
        if (trim_cell == 0) begin
          trim_req_link <= 1'b1;
          trim_req_free <= 1'b0;
        end else if (trim_free_next) begin
          trim_req_link <= 1'b0;
          trim_req_free <= 1'b1;
        end else if (need_link && $urandom_range(1) == 1) begin
          trim_req_link <= 1'b1;
          trim_req_free <= 1'b0;
        end else begin
          trim_req_link <= need_link;
          trim_req_free <= 1'b1;
        end
      end
    end
  endtask

  // the kept first cell goes back to a lossy queue of its port as a trimmed packet
  task automatic finish_trim();
    int packet;
    int head;
    packet = next_packet++;
    head = packet_cell(trim_packet, 0);
    packet_first[packet] = cell_list.size();
    cell_list.push_back(head);
    packet_count[packet] = 1;
    packet_port[packet] = packet_port[trim_packet];
    packet_cls[packet] = 4 + $urandom_range(3);
    packet_lossless[packet] = 1'b0;
    packet_trimmed[packet] = 1'b1;
    packet_in_port[packet] = packet_in_port[trim_packet];
    packet_ipv4[packet] = 1'($urandom_range(1));
    packet_arrival[packet] = packet_arrival[trim_packet];
    packet_last_bytes[packet] = 0;
    packet_popped[packet] = 1'b0;
    packet_in_trim[packet] = 1'b0;
    packet_next_read[packet] = 0;
    cell_owner[head] = packet;
    cell_seq[head] = 0;
    packet_in_trim[trim_packet] = 1'b0;
    queue_packets[packet_port[packet] * 8 + packet_cls[packet]].push_back(packet);
    trim_packet = -1;
  endtask

  // queue manager: grants pops unless stalled and answers in the next cycle
  task automatic queue_step();
    for (int port = 0; port < 2; port++) begin
      pop_resp_valid[port] <= 1'b0;
      pop_resp_empty[port] <= 1'($urandom);
      pop_resp_head[port] <= ADDR_BITS'($urandom);
      pop_resp_desc[port] <= desc_t'({$urandom, $urandom});
      if (pop_waiting[port] && (!pop_valid[port] || int'(pop_qid[port]) != pop_waiting_qid[port])) begin
        fail($sformatf("pop %0d dropped or changed before its grant", port));
      end
      pop_waiting[port] = pop_valid[port] && !pop_grant[port];
      pop_waiting_qid[port] = int'(pop_qid[port]);
      if (pop_valid[port] && pop_grant[port]) begin
        int queue;
        int transfer;
        bit idle;
        queue = int'(pop_qid[port]);
        if (queue / 8 != port) fail($sformatf("engine %0d pops queue %0d", port, queue));
        if (request_qids[port].size() == 0) begin
          fail($sformatf("pop %0d without a request", port));
          continue;
        end
        if (request_qids[port].pop_front() != queue % 8) fail($sformatf("pop %0d of the wrong queue", port));
        transfer = request_times[port].pop_front();
        idle = request_idle[port].pop_front();
        if (phase_clean && idle && cycle != transfer + 1) fail($sformatf("pop %0d late after an idle transfer", port));
        pop_resp_valid[port] <= 1'b1;
        if (queue_packets[queue].size() == 0) begin
          pop_resp_empty[port] <= 1'b1;
          expect_empty[port].push_back(cycle + 2);
        end else begin
          int   packet;
          desc_t desc;
          packet = queue_packets[queue].pop_front();
          desc = desc_t'({$urandom, $urandom});
          if (packet_count[packet] > 1) desc.cell1 = ADDR_BITS'(packet_cell(packet, 1));
          if (packet_count[packet] > 2) desc.cell2 = ADDR_BITS'(packet_cell(packet, 2));
          desc.count = 8'(packet_count[packet]);
          desc.last_bytes = 6'(packet_last_bytes[packet]);
          desc.cls = 3'(packet_cls[packet]);
          desc.lossless = packet_lossless[packet];
          desc.trimmed = packet_trimmed[packet];
          desc.in_port = packet_in_port[packet];
          desc.ipv4 = packet_ipv4[packet];
          desc.arrival = 13'(packet_arrival[packet]);
          pop_resp_empty[port] <= 1'b0;
          pop_resp_head[port] <= ADDR_BITS'(packet_cell(packet, 0));
          pop_resp_desc[port] <= desc;
          packet_popped[packet] = 1'b1;
          expect_packets[port].push_back(packet);
          expect_times[port].push_back(transfer);
          expect_idle[port].push_back(idle);
          for (int seq = 0; seq < packet_count[packet]; seq++) begin
            expect_release[port].push_back(int'({packet_lossless[packet], packet_in_port[packet], 3'(packet_cls[packet])}));
          end
        end
      end
      pop_stall[port] <= $urandom_range(99) < phase_stall_pct;
    end
  endtask

  function automatic bit work_left(input int port);
    return phase_packets != 0 || port_queued(port) != 0 || trim_packet >= 0 || trim_waiting.size() != 0;
  endfunction

  // An engine is idle at a transfer when it holds no other request and every popped cell has been read.
  function automatic bit engine_idle(input int port);
    bit idle;
    idle = request_qids[port].size() == 1;
    foreach (expect_packets[port][slot]) begin
      idle = idle && packet_next_read[expect_packets[port][slot]] == packet_count[expect_packets[port][slot]];
    end
    return idle;
  endfunction

  // scheduler: holds a request until ready, then picks the next
  task automatic scheduler_step();
    for (int port = 0; port < 2; port++) begin
      bit transferred;
      transferred = sch_valid[port] && sch_ready[port];
      if (transferred) begin
        request_qids[port].push_back(int'(sch_qid[port]));
        request_times[port].push_back(cycle);
        request_idle[port].push_back(engine_idle(port));
      end
      if (!sch_valid[port] || transferred) begin
        sch_valid[port] <= 1'b0;
        if (phase_ports[port] && work_left(port) && $urandom_range(99) < phase_request_pct) begin
          int cls;
          cls = $urandom_range(7);
          if (phase_one_class) begin
            cls = 0;
          end else if ($urandom_range(99) >= phase_empty_pct && port_queued(port) != 0) begin
            do begin
              cls = $urandom_range(7);
            end while (queue_packets[port * 8 + cls].size() == 0);
          end
          sch_valid[port] <= 1'b1;
          sch_qid[port] <= 3'(cls);
        end
      end
    end
  endtask

  function automatic int pattern_bank(input int port, input int seq, input int pattern);
    case (pattern)
      PATTERN_HOME: return 2 * port + $urandom_range(1);
      PATTERN_PAIR: return $urandom_range(1);
      PATTERN_ONE: return 0;
      PATTERN_STRIDE: return seq % NUM_BANKS;
      default: return $urandom_range(NUM_BANKS - 1);
    endcase
  endfunction

  // new packet from the free cells, or none when its banks are short of cells
  function automatic bit make_packet();
    int port;
    int count;
    int cls;
    int kind;
    int banks [256];
    int need [NUM_BANKS];
    int packet;
    port = phase_ports == 1 ? 0 : phase_ports == 2 ? 1 : $urandom_range(1);
    count = $urandom_range(phase_max_cells, phase_min_cells);
    kind = $urandom_range(99);
    if (kind < phase_trimmed_pct) begin
      // Trim leaves one cell, but two or three here check that only cell 0 is rewritten.
      count = $urandom_range(3) == 0 ? $urandom_range(3, 2) : 1;
    end else if (kind < phase_trimmed_pct + phase_trim_pct && count < 2) begin
      count = 2;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      need[bank] = 0;
    end
    for (int seq = 0; seq < count; seq++) begin
      banks[seq] = pattern_bank(port, seq, phase_pattern);
      need[banks[seq]]++;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (free_cells[bank].size() < need[bank]) return 1'b0;
    end

    packet = next_packet++;
    cls = phase_one_class ? 0 : $urandom_range(7);
    packet_first[packet] = cell_list.size();
    packet_count[packet] = count;
    packet_port[packet] = port;
    packet_cls[packet] = cls;
    packet_lossless[packet] = cls < 4;
    packet_trimmed[packet] = kind < phase_trimmed_pct;
    packet_in_port[packet] = 1'($urandom_range(1));
    packet_ipv4[packet] = 1'($urandom_range(1));
    packet_arrival[packet] = $urandom_range(8191);
    packet_last_bytes[packet] = $urandom_range(63);
    packet_popped[packet] = 1'b0;
    packet_in_trim[packet] = kind >= phase_trimmed_pct && kind < phase_trimmed_pct + phase_trim_pct;
    packet_next_read[packet] = 0;
    for (int seq = 0; seq < count; seq++) begin
      int slot;
      int address;
      slot = $urandom_range(free_cells[banks[seq]].size() - 1);
      address = banks[seq] * BANK_CELLS + free_cells[banks[seq]][slot];
      free_cells[banks[seq]].delete(slot);
      cell_owner[address] = packet;
      cell_seq[address] = seq;
      cell_link[address] = $urandom_range(CELLS - 1);
      cell_list.push_back(address);
    end
    for (int seq = 0; seq + 3 < count; seq++) begin
      cell_link[packet_cell(packet, seq)] = packet_cell(packet, seq + 3);
    end
    if (packet_in_trim[packet]) begin
      trim_waiting.push_back(packet);
    end else begin
      queue_packets[port * 8 + cls].push_back(packet);
    end
    phase_packets--;
    return 1'b1;
  endfunction

  task automatic generator_step();
    for (int made = 0; made < 8 && phase_packets != 0; made++) begin
      if (!make_packet()) break;
    end
  endtask

  function automatic bit outstanding();
    bit busy;
    busy = phase_packets != 0 || trim_packet >= 0 || trim_waiting.size() != 0 || sch_valid != '0 || pop_valid != '0;
    for (int port = 0; port < 2; port++) begin
      busy = busy || port_queued(port) != 0 || request_qids[port].size() != 0 || expect_packets[port].size() != 0;
      busy = busy || expect_empty[port].size() != 0 || expect_release[port].size() != 0;
    end
    return busy;
  endfunction

  // one clock edge: check what the unit did in the cycle that ends, then drive the next
  always @(posedge clk) begin
    if (!rst_n) begin
      check_quiet();
      if ((sch_valid & sch_ready) != '0) fail("transfer during reset");
      reset_models();
      reset_edges++;
      idle_cycles = 0;
    end else begin
      reset_edges = 0;
      if ($isunknown({sch_ready, sch_empty, pop_valid, pop_qid, rd_en, rd_link_en, rd_free, rd_rewrite, trim_req_grant,
                      rel_valid, rel_lossless, rel_in_port, rel_cls, eg_valid, eg_meta})) begin
        fail("unknown control output");
      end
      check_egress();
      check_answers();
      bank_step();
      trim_step();
      queue_step();
      scheduler_step();
      generator_step();
      if (outstanding()) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
    end
    phase_done <= idle_cycles >= 12;
    cycle++;
  end

  // one phase of traffic until every packet is out and every cell is free again
  task automatic run_phase(input string name, input int packets, input int max_cycles);
    int start;
    @(negedge clk);
    phase_name = name;
    for (int port = 0; port < 2; port++) begin
      cells_out[port] = 0;
      packets_out[port] = 0;
      empties_out[port] = 0;
      latency_max[port] = 0;
      idle_starts[port] = 0;
      idle_latency_max[port] = 0;
      last_out[port] = -1000;
    end
    trim_grants = 0;
    block_cycles = 0;
    phase_done = 1'b0;
    idle_cycles = 0;
    phase_packets += packets;
    start = cycle;
    @(negedge clk);
    @(negedge clk);
    while (!phase_done) begin
      @(negedge clk);
      if (cycle - start > max_cycles) begin
        fail("phase did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (free_total() != CELLS) fail($sformatf("%0d cells not freed", CELLS - free_total()));
    for (int port = 0; port < 2; port++) begin
      if (cells_out[port] != 0) begin
        real rate;
        rate = real'(cells_out[port]) / real'(last_out[port] - first_out[port] + 1);
        $display("%s: port %0d %0d packets, %0d cells in %0d cycles (%.3f a cycle), %0d empty, latency at most %0d",
                 name, port, packets_out[port], cells_out[port], last_out[port] - first_out[port] + 1, rate,
                 empties_out[port], latency_max[port]);
        $display("%s: port %0d %0d packets requested while idle, latency at most %0d", name, port, idle_starts[port],
                 idle_latency_max[port]);
        if (rate < phase_min_rate) fail($sformatf("port %0d rate %.3f below %.3f", port, rate, phase_min_rate));
      end else if (empties_out[port] != 0) begin
        $display("%s: port %0d %0d empty answers", name, port, empties_out[port]);
      end
    end
    if (trim_grants != 0 || block_cycles != 0) begin
      $display("%s: %0d trim commands, %0d bank cycles reserved", name, trim_grants, block_cycles);
    end
  endtask

  task automatic settings(input int ports, input int min_cells, input int max_cells, input int pattern,
                          input int block_pct, input int stall_pct, input int request_pct, input int empty_pct,
                          input bit clean);
    @(negedge clk);
    phase_ports = ports;
    phase_min_cells = min_cells;
    phase_max_cells = max_cells;
    phase_pattern = pattern;
    phase_block_pct = block_pct;
    phase_stall_pct = stall_pct;
    phase_request_pct = request_pct;
    phase_empty_pct = empty_pct;
    phase_clean = clean;
    phase_one_class = 1'b0;
    phase_trim_pct = 0;
    phase_trimmed_pct = 0;
    phase_min_rate = 0.0;
    phase_max_gap = 0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // one port at a time, no conflicts: first cell exactly 7 cycles after an idle transfer
    settings(1, 1, 8, PATTERN_ANY, 0, 0, 30, 20, 1'b1);
    run_phase("latency0", 300, 20000);
    settings(2, 1, 12, PATTERN_ANY, 0, 0, 60, 20, 1'b1);
    run_phase("latency1", 300, 20000);

    // both ports streaming 2-cell packets from their home banks
    settings(3, 2, 2, PATTERN_HOME, 0, 0, 100, 0, 1'b1);
    phase_one_class = 1'b1;
    phase_min_rate = 0.98;
    run_phase("stream", 200, 20000);

    // both ports, home banks, mixed lengths back to back
    settings(3, 1, 40, PATTERN_HOME, 0, 0, 100, 0, 1'b1);
    phase_min_rate = 0.98;
    run_phase("stream_mixed", 300, 40000);

    // long packets meeting on the same banks
    // Without reservations an engine loses a bank at most once in a row, because the loser of a
    // conflict wins the next one there, so cells of one packet are at most two cycles apart.
    settings(3, 20, 100, PATTERN_PAIR, 0, 0, 100, 0, 1'b0);
    phase_max_gap = 2;
    run_phase("conflict_pair", 60, 40000);
    settings(3, 20, 100, PATTERN_ONE, 0, 0, 100, 0, 1'b0);
    phase_max_gap = 2;
    run_phase("conflict_one", 20, 40000);
    settings(3, 30, 100, PATTERN_STRIDE, 0, 0, 100, 0, 1'b0);
    phase_max_gap = 2;
    run_phase("conflict_stride", 60, 40000);
    settings(3, 1, 12, PATTERN_PAIR, 0, 0, 70, 10, 1'b0);
    phase_max_gap = 2;
    phase_trimmed_pct = 10;
    run_phase("conflict_short", 600, 40000);

    // idle engines meeting on one bank: a lost first cell costs one cycle, so at most 8
    settings(3, 1, 4, PATTERN_ONE, 0, 0, 25, 10, 1'b0);
    phase_max_gap = 2;
    run_phase("conflict_idle", 300, 40000);

    // longest packets, with reservations
    settings(3, 255, 255, PATTERN_ANY, 5, 0, 100, 0, 1'b0);
    run_phase("longest", 6, 40000);

    // everything at once: reservations, pop stalls, trim, trimmed packets, empty queues
    settings(3, 1, 30, PATTERN_ANY, 10, 20, 50, 20, 1'b0);
    phase_trim_pct = 15;
    phase_trimmed_pct = 10;
    run_phase("mixed", 800, 80000);
    settings(3, 1, 20, PATTERN_PAIR, 20, 10, 100, 5, 1'b0);
    phase_trim_pct = 20;
    phase_trimmed_pct = 10;
    run_phase("mixed_pair", 600, 80000);

    // reset in mid-traffic, with requests waiting through the reset
    settings(3, 1, 30, PATTERN_ANY, 10, 10, 80, 10, 1'b0);
    phase_trim_pct = 10;
    phase_name = "before_reset";
    phase_packets = 400;
    repeat (300) @(negedge clk);
    while (!(sch_valid[0] && sch_ready[0])) begin
      @(negedge clk);
    end
    request_in_reset = 1'b1;
    rst_n = 1'b0;
    phase_packets = 0;
    repeat (2) @(negedge clk);
    settings(3, 1, 6, PATTERN_HOME, 0, 0, 60, 10, 1'b1);
    phase_one_class = 1'b1;
    phase_name = "after_reset";
    phase_packets = 100;
    rst_n = 1'b1;
    request_in_reset = 1'b0;
    run_phase("after_reset", 0, 20000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
