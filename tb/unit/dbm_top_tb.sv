// Directed testbench of the whole block with its own scoreboard
`timescale 1ns/1ps
module dbm_top_tb;
  import dbm_pkg::*;

  // register map
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_LOSSLESS_MASK = 12'h010;
  localparam logic [11:0] REG_TRIM_TIMEOUT  = 12'h034;
  localparam logic [11:0] REG_LOSSLESS_OCC  = 12'h040;
  localparam logic [11:0] REG_LOSSY_OCC     = 12'h044;
  localparam logic [11:0] REG_SHARED_OCC    = 12'h048;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h050;
  localparam logic [11:0] REG_TRIM_COUNT    = 12'h058;

  localparam int MAX_PACKETS = 8192;
  localparam int MAX_CREDITS = 2 * WB_DEPTH;
  localparam int TRIM_CLASS  = 7;

  // packet states
  localparam int WAITING   = 0;
  localparam int SENT      = 1;
  localparam int LEAVING   = 2;
  localparam int DELIVERED = 3;

  // scheduler modes: requests up to the packets known to be queued, or one open request a queue
  localparam int SCHED_OFF     = 0;
  localparam int SCHED_COUNTED = 1;
  localparam int SCHED_STATUS  = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real  period_ns = 0.833;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #1.25 hclk = !hclk;

  // design ports, by port number
  logic [1:0]        in_valid = '0;
  logic [1:0][511:0] in_data = '0;
  logic [1:0][63:0]  in_meta = '0;
  logic [1:0]        credit;
  logic [1:0]        out_valid;
  logic [1:0][511:0] out_data;
  logic [1:0][63:0]  out_meta;
  logic [1:0]        deq_valid = '0;
  logic [1:0][2:0]   deq_qid = '0;
  logic [1:0]        deq_ready;
  logic [1:0]        deq_empty;
  logic [15:0]       qstat;
  logic [1:0][7:0]   xoff;
  logic [1:0][7:0]   pause = '0;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = '0;
  logic              ahb_hwrite = 1'b0;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic [8:0]        scan_out;

  dbm_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ig0_valid          (in_valid[0]),
    .ig0_data           (in_data[0]),
    .ig0_meta           (in_meta[0]),
    .ig0_credit         (credit[0]),
    .ig1_valid          (in_valid[1]),
    .ig1_data           (in_data[1]),
    .ig1_meta           (in_meta[1]),
    .ig1_credit         (credit[1]),
    .eg0_valid          (out_valid[0]),
    .eg0_data           (out_data[0]),
    .eg0_meta           (out_meta[0]),
    .eg1_valid          (out_valid[1]),
    .eg1_data           (out_data[1]),
    .eg1_meta           (out_meta[1]),
    .sch0_deq_valid     (deq_valid[0]),
    .sch0_deq_qid       (deq_qid[0]),
    .sch0_deq_ready     (deq_ready[0]),
    .sch0_deq_empty     (deq_empty[0]),
    .sch1_deq_valid     (deq_valid[1]),
    .sch1_deq_qid       (deq_qid[1]),
    .sch1_deq_ready     (deq_ready[1]),
    .sch1_deq_empty     (deq_empty[1]),
    .sch_qstat_nonempty (qstat),
    .pfc_xoff0          (xoff[0]),
    .pfc_xoff1          (xoff[1]),
    .pfc_pause0         (pause[0]),
    .pfc_pause1         (pause[1]),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (9'd0),
    .scan_out           (scan_out)
  );

  // bench state
  int          cycle = 0;
  int          errors = 0;
  bit          running = 1'b0;
  int unsigned salt;
  logic [7:0]  lossless_mask = 8'h0f;

  // packets
  int          next_id = 1;
  int          pkt_port[MAX_PACKETS];
  int          pkt_dst[MAX_PACKETS];
  int          pkt_cls[MAX_PACKETS];
  int          pkt_count[MAX_PACKETS];
  int          pkt_len[MAX_PACKETS];
  logic [5:0]  pkt_last[MAX_PACKETS];
  logic [12:0] pkt_arrival[MAX_PACKETS];
  bit          pkt_ipv4[MAX_PACKETS];
  bit          pkt_lossless[MAX_PACKETS];
  bit          pkt_trimmable[MAX_PACKETS];
  int          pkt_state[MAX_PACKETS];

  // packets of each ingress port and queue, in the order they were sent
  int          flow[2][16][$];

  // ingress MACs
  int          mac_queue[2][$];
  int          mac_index[2];
  int          credits[2];
  bit          mac_on[2];
  int          cells_sent = 0;

  // schedulers
  int          sched_mode[2];
  logic [7:0]  sched_classes[2];
  int          sched_last[2];
  bit          want_valid[2];
  int          want_qid[2];
  int          open_qid[2][$];
  int          open_cycle[2][$];
  int          known[16];
  int          requested[16];
  int          empty_answers = 0;

  // egress
  int          out_id[2] = '{-1, -1};
  int          out_seq[2];
  int          delivered = 0;
  bit          measure_on = 1'b0;
  bit          busy_log[2][$];

  // bank write checks
  bit          write_check_on = 1'b0;
  int          writes_checked = 0;

  // a run stops at its twentieth error
  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // Cell contents follow from the packet number and cell number, and bytes 58 to 63 carry both,
  // so a cell can be named wherever it turns up.
  function automatic logic [511:0] cell_data(int id, int index);
    logic [511:0] data;
    logic [31:0]  state;
    state = salt ^ (32'(id) * 32'h9e3779b1) ^ (32'(index) * 32'h85ebca77) ^ 32'h1;
    for (int word = 0; word < 16; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data[32*word +: 32] = state;
    end
    data[511:480] = 32'(id);
    data[479:472] = 8'(index);
    data[471:464] = 8'ha5;
    return data;
  endfunction

  function automatic int queue_of(int id);
    return pkt_dst[id] * 8 + pkt_cls[id];
  endfunction

  // The fields read from the first cell alone get other values on later cells.
  function automatic logic [63:0] ig_meta(int id, int index);
    ig_meta_t meta;
    meta = ig_meta_t'({$urandom, $urandom});
    meta.sop = index == 0;
    meta.eop = index == pkt_count[id] - 1;
    if (meta.eop) begin
      meta.last_bytes = pkt_last[id];
    end
    if (meta.sop) begin
      meta.dst = 1'(pkt_dst[id]);
      meta.cls = 3'(pkt_cls[id]);
      meta.ipv4 = pkt_ipv4[id];
      meta.pkt_len = 14'(pkt_len[id]);
      meta.arrival = pkt_arrival[id];
    end
    return meta;
  endfunction

  function automatic int new_packet(int port, int dst, int cls, int count, bit ipv4, logic [5:0] last);
    int id;
    id = next_id;
    next_id++;
    pkt_port[id] = port;
    pkt_dst[id] = dst;
    pkt_cls[id] = cls;
    pkt_count[id] = count;
    pkt_last[id] = last;
    pkt_len[id] = (count - 1) * 64 + ((last == 0) ? 64 : int'(last));
    pkt_arrival[id] = 13'($urandom);
    pkt_ipv4[id] = ipv4;
    pkt_trimmable[id] = 1'b0;
    pkt_state[id] = WAITING;
    mac_queue[port].push_back(id);
    flow[port][queue_of(id)].push_back(id);
    return id;
  endfunction

  // ingress: a credit seen in cycle t is used from t+1
  function automatic void mac_cycle(int port);
    int id;
    in_valid[port] = 1'b0;
    if (mac_on[port] && credits[port] > 0 && mac_queue[port].size() > 0) begin
      id = mac_queue[port][0];
      if (mac_index[port] == 0) begin
        pkt_lossless[id] = lossless_mask[pkt_cls[id]];
      end
      in_valid[port] = 1'b1;
      in_data[port] = cell_data(id, mac_index[port]);
      in_meta[port] = ig_meta(id, mac_index[port]);
      credits[port]--;
      cells_sent++;
      mac_index[port]++;
      if (mac_index[port] == pkt_count[id]) begin
        mac_index[port] = 0;
        void'(mac_queue[port].pop_front());
        pkt_state[id] = SENT;
        known[queue_of(id)]++;
      end
    end
    if (credit[port]) begin
      credits[port]++;
      if (credits[port] > MAX_CREDITS) begin
        fail($sformatf("ingress %0d holds %0d credits", port, credits[port]));
      end
    end
  endfunction

  // scheduler
  function automatic bit request_open(int port, int cls);
    for (int index = 0; index < open_qid[port].size(); index++) begin
      if (open_qid[port][index] == cls) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void pick_request(int port);
    int cls;
    int queue;
    for (int step = 1; step <= 8; step++) begin
      cls = (sched_last[port] + step) % 8;
      queue = port * 8 + cls;
      if (sched_classes[port][cls] && qstat[queue]
          && ((sched_mode[port] == SCHED_COUNTED && known[queue] > requested[queue])
              || (sched_mode[port] == SCHED_STATUS && !request_open(port, cls)))) begin
        sched_last[port] = cls;
        want_valid[port] = 1'b1;
        want_qid[port] = cls;
        return;
      end
    end
  endfunction

  // An empty answer in cycle c belongs to the newest open request of cycle c-3 or earlier.
  function automatic void empty_answer(int port);
    for (int index = open_qid[port].size() - 1; index >= 0; index--) begin
      if (open_cycle[port][index] <= cycle - 3) begin
        requested[port * 8 + open_qid[port][index]]--;
        open_qid[port].delete(index);
        open_cycle[port].delete(index);
        empty_answers++;
        return;
      end
    end
    fail($sformatf("sch%0d_deq_empty with no request to answer", port));
  endfunction

  function automatic void scheduler_cycle(int port);
    if (deq_empty[port]) begin
      empty_answer(port);
    end
    if (!want_valid[port] && sched_mode[port] != SCHED_OFF) begin
      pick_request(port);
    end
    deq_valid[port] = want_valid[port];
    deq_qid[port] = 3'(want_qid[port]);
    if (want_valid[port] && deq_ready[port]) begin
      open_qid[port].push_back(want_qid[port]);
      open_cycle[port].push_back(cycle);
      requested[port * 8 + want_qid[port]]++;
      want_valid[port] = 1'b0;
    end
  endfunction

  // egress
  function automatic void packet_start(int port, int id, eg_meta_t meta);
    int queue;
    int position;
    queue = meta.trimmed ? TRIM_CLASS : pkt_cls[id];
    if (pkt_state[id] == LEAVING || pkt_state[id] == DELIVERED) begin
      fail($sformatf("eg%0d: packet %0d leaves a second time", port, id));
    end
    if (pkt_state[id] == WAITING) begin
      fail($sformatf("eg%0d: packet %0d leaves before its last cell arrived", port, id));
    end
    if (pkt_dst[id] != port) begin
      fail($sformatf("eg%0d: packet %0d was sent to egress %0d", port, id, pkt_dst[id]));
    end
    if (meta.trimmed && !pkt_trimmable[id]) begin
      fail($sformatf("eg%0d: packet %0d leaves trimmed", port, id));
    end
    pkt_state[id] = LEAVING;

    // the oldest open request asked for it
    if (open_qid[port].size() == 0) begin
      fail($sformatf("eg%0d: packet %0d leaves with no request open", port, id));
    end else begin
      if (open_qid[port][0] != queue) begin
        fail($sformatf("eg%0d: packet %0d of class %0d answers a request for class %0d", port, id, queue,
                       open_qid[port][0]));
      end
      void'(open_qid[port].pop_front());
      void'(open_cycle[port].pop_front());
    end

    // Packets of one ingress port leave each queue in arrival order. A trimmed packet has left
    // its own queue already, so it is only taken out of its list.
    position = -1;
    for (int index = flow[pkt_port[id]][queue_of(id)].size() - 1; index >= 0; index--) begin
      if (flow[pkt_port[id]][queue_of(id)][index] == id) begin
        position = index;
      end
    end
    if (position < 0) begin
      fail($sformatf("eg%0d: packet %0d is in no list", port, id));
    end else begin
      if (position != 0 && !meta.trimmed) begin
        fail($sformatf("eg%0d: packet %0d overtakes packet %0d of its port and queue", port, id,
                       flow[pkt_port[id]][queue_of(id)][0]));
      end
      flow[pkt_port[id]][queue_of(id)].delete(position);
    end
  endfunction

  function automatic void egress_cycle(int port);
    eg_meta_t     meta;
    int           id;
    int           index;
    int           count;
    logic [511:0] expected;
    if (measure_on) begin
      busy_log[port].push_back(out_valid[port]);
    end
    if (!out_valid[port]) begin
      return;
    end
    meta = eg_meta_t'(out_meta[port]);
    id = int'(out_data[port][511:480]);
    index = int'(out_data[port][479:472]);
    if (out_data[port][471:464] != 8'ha5 || id <= 0 || id >= next_id) begin
      fail($sformatf("eg%0d: cell with unknown contents", port));
      return;
    end

    if (out_id[port] < 0) begin
      if (!meta.sop) begin
        fail($sformatf("eg%0d: cell %0d of packet %0d without a start of packet", port, index, id));
      end
      packet_start(port, id, meta);
      out_id[port] = id;
      out_seq[port] = 0;
    end else if (id != out_id[port]) begin
      fail($sformatf("eg%0d: cell of packet %0d inside packet %0d", port, id, out_id[port]));
    end

    // data and metadata
    id = out_id[port];
    count = meta.trimmed ? 1 : pkt_count[id];
    expected = cell_data(id, out_seq[port]);
    if (index != out_seq[port] || out_data[port] !== expected) begin
      fail($sformatf("eg%0d: packet %0d cell %0d wrong (cell %0d found)", port, id, out_seq[port], index));
    end
    if (meta.sop != (out_seq[port] == 0) || meta.eop != (out_seq[port] == count - 1)
        || meta.seq != 8'(out_seq[port]) || meta.count != 8'(count) || meta.reserved != '0
        || meta.cls != 3'(meta.trimmed ? TRIM_CLASS : pkt_cls[id]) || meta.ipv4 != pkt_ipv4[id]
        || meta.lossless != (pkt_lossless[id] && !meta.trimmed) || meta.in_port != 1'(pkt_port[id])
        || meta.arrival != pkt_arrival[id]) begin
      fail($sformatf("eg%0d: packet %0d cell %0d metadata %h", port, id, out_seq[port], out_meta[port]));
    end
    if (meta.eop && meta.last_bytes != ((meta.trimmed && pkt_count[id] > 1) ? 6'd0 : pkt_last[id])) begin
      fail($sformatf("eg%0d: packet %0d last_bytes %0d", port, id, meta.last_bytes));
    end

    out_seq[port]++;
    if (out_seq[port] >= count) begin
      pkt_state[id] = DELIVERED;
      delivered++;
      out_id[port] = -1;
    end
  endfunction

`ifdef WRITE_BUS_PROBES
  // Every cell goes to a bank of its packet's home pair, read off the write buses. These names
  // exist in the RTL only, not in a flattened netlist, so the probe is built on request, and
  // without it a misplaced cell shows only as a read conflict.
  function automatic void write_cycle();
    logic [1:0][3:0]   enable;
    logic [1:0][511:0] data;
    int                id;
    enable = {dut.wr1_en, dut.wr0_en};
    data = {dut.wr1_data, dut.wr0_data};
    for (int bus = 0; bus < 2; bus++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (enable[bus][bank]) begin
          id = int'(data[bus][511:480]);
          writes_checked++;
          if (id <= 0 || id >= next_id || pkt_port[id] != bus) begin
            fail($sformatf("bank %0d write from bus %0d with unknown contents", bank, bus));
          end else if (bank / 2 != pkt_dst[id]) begin
            fail($sformatf("packet %0d of egress %0d: cell %0d written to bank %0d", id, pkt_dst[id],
                           data[bus][479:472], bank));
          end
        end
      end
    end
  endfunction
`endif

  // Inputs change and outputs are read at the falling edge, where the outputs of cycle t are
  // settled and the inputs are taken at the rising edge that ends it.
  always @(negedge clk) begin
    cycle++;
    if (running) begin
      for (int port = 0; port < 2; port++) begin
        egress_cycle(port);
        scheduler_cycle(port);
        mac_cycle(port);
      end
`ifdef WRITE_BUS_PROBES
      if (write_check_on) begin
        write_cycle();
      end
`endif
    end
  end

  // AHB master on hclk
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    while (!ahb_hreadyout && waits < 100) begin
      @(negedge hclk);
      waits++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp || waits >= 100;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    ahb_access(1'b1, address, value, rdata, error);
    if (error) begin
      fail($sformatf("AHB write to 0x%03h failed", address));
    end
    if (address == REG_LOSSLESS_MASK) begin
      lossless_mask = value[7:0];
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit          error;
    ahb_access(1'b0, address, 32'h0, value, error);
    if (error || value !== expected) begin
      fail($sformatf("%s reads 0x%0h (error %0d), expected 0x%0h", name, value, error, expected));
    end
  endtask

  // sequences
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_up();
    logic [31:0] value;
    bit          error;
    wait_cycles(8);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    running = 1'b1;
    value = '0;
    for (int attempt = 0; attempt < 40 && !value[0]; attempt++) begin
      ahb_access(1'b0, REG_STATUS, 32'h0, value, error);
      value[0] = value[0] && !error;
    end
    if (!value[0]) begin
      fail("STATUS never shows the banks primed");
    end
    wait_credits(200);
  endtask

  // every write buffer drained: each port holds its full share of credits again
  task automatic wait_credits(int limit);
    for (int waited = 0; credits[0] < MAX_CREDITS || credits[1] < MAX_CREDITS; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("ingress ports hold %0d and %0d credits", credits[0], credits[1]));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_sent(int limit);
    for (int waited = 0; mac_queue[0].size() > 0 || mac_queue[1].size() > 0; waited++) begin
      if (waited >= limit) begin
        fail("packets still wait at the ingress MACs");
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_delivered(int limit);
    int target;
    target = 0;
    for (int id = 1; id < next_id; id++) begin
      target += (pkt_state[id] != WAITING) ? 1 : 0;
    end
    for (int waited = 0; delivered < target; waited++) begin
      if (waited >= limit) begin
        fail($sformatf("%0d of %0d packets delivered", delivered, target));
        return;
      end
      wait_cycles(1);
    end
    wait_cycles(20);
    if (open_qid[0].size() != 0 || open_qid[1].size() != 0 || qstat != '0) begin
      fail($sformatf("requests %0d and %0d still open, queue status %h", open_qid[0].size(),
                     open_qid[1].size(), qstat));
    end
  endtask

  // Two- and three-cell packets of both ports are loaded with no reads, ingress p to egress p and
  // then some to the other egress. Each bank pair takes at most one cell a cycle, so the home
  // pair always has room and free cells. Then both ports drain the buffer, and because no bank
  // holds a cell of the other port, each gives a cell every cycle in steady state.
  task automatic run_steer();
    int start;
    int stop;
    int first[2];
    int last[2];
    int idle[2];
    int cells;
    write_check_on = 1'b1;
    mac_on = '{1'b1, 1'b1};
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 2; port++) begin
        for (int number = 0; number < (round == 0 ? 80 : 16); number++) begin
          void'(new_packet(port, (round == 0) ? port : 1 - port, $urandom_range(7), 2 + $urandom_range(1),
                           1'($urandom), 6'($urandom)));
        end
      end
      wait_sent(2000);
    end
    wait_credits(200);
    wait_cycles(30);
    write_check_on = 1'b0;
`ifdef WRITE_BUS_PROBES
    if (writes_checked != cells_sent) begin
      fail($sformatf("%0d bank writes seen for %0d cells", writes_checked, cells_sent));
    end
`endif

    // reads alone
    measure_on = 1'b1;
    sched_mode = '{SCHED_COUNTED, SCHED_COUNTED};
    sched_classes = '{8'hff, 8'hff};
    wait_delivered(3000);
    measure_on = 1'b0;
    if (empty_answers != 0) begin
      fail($sformatf("%0d empty answers", empty_answers));
    end
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT");

    // steady state: from 16 cycles after both ports started to 16 before the first stops
    for (int port = 0; port < 2; port++) begin
      first[port] = -1;
      for (int index = 0; index < busy_log[port].size(); index++) begin
        if (busy_log[port][index]) begin
          if (first[port] < 0) begin
            first[port] = index;
          end
          last[port] = index;
        end
      end
    end
    start = ((first[0] > first[1]) ? first[0] : first[1]) + 16;
    stop = ((last[0] < last[1]) ? last[0] : last[1]) - 16;
    cells = 0;
    idle = '{0, 0};
    for (int index = start; index <= stop; index++) begin
      for (int port = 0; port < 2; port++) begin
        cells += busy_log[port][index] ? 1 : 0;
        idle[port] += busy_log[port][index] ? 0 : 1;
      end
    end
    $display("steer: %0d bank writes checked, reads %0.2f a cycle over %0d cycles, idle cycles %0d and %0d",
             writes_checked, real'(cells) / real'(stop - start + 1), stop - start + 1, idle[0], idle[1]);
    if (stop - start < 100 || idle[0] != 0 || idle[1] != 0) begin
      fail($sformatf("egress ports idle for %0d and %0d of %0d steady cycles", idle[0], idle[1],
                     stop - start + 1));
    end
  endtask

  // Four lossy packets are queued, their class turns lossless and the paused queue is trimmed,
  // so each releases the lossy pool that it was charged to.
  task automatic run_trim_pool();
    int id;
    reg_write(REG_TRIM_TIMEOUT, 5);
    mac_on = '{1'b1, 1'b0};
    for (int number = 0; number < 4; number++) begin
      id = new_packet(0, 0, 5, 6, 1'b0, 6'd0);
      pkt_trimmable[id] = 1'b1;
    end
    wait_sent(500);
    wait_credits(200);
    wait_cycles(30);
    reg_expect(REG_LOSSY_OCC, 24, "LOSSY_OCC with four packets queued");
    reg_expect(REG_LOSSLESS_OCC, 0, "LOSSLESS_OCC with four packets queued");

    reg_write(REG_LOSSLESS_MASK, 32'h2f);
    pause[0][5] = 1'b1;
    wait_cycles(400);
    pause[0][5] = 1'b0;
    if (qstat[5] || !qstat[TRIM_CLASS]) begin
      fail($sformatf("queue status %h after the pause", qstat));
    end
    reg_expect(REG_TRIM_COUNT, 4, "TRIM_COUNT after the pause");
    reg_expect(REG_LOSSLESS_OCC, 0, "LOSSLESS_OCC after the pause");
    reg_expect(REG_LOSSY_OCC, 4, "LOSSY_OCC after the pause");
    reg_expect(REG_SHARED_OCC, 0, "SHARED_OCC after the pause");

    sched_mode[0] = SCHED_STATUS;
    sched_classes[0] = 8'hff;
    wait_delivered(500);
    reg_expect(REG_LOSSLESS_OCC, 0, "LOSSLESS_OCC with the buffer empty");
    reg_expect(REG_LOSSY_OCC, 0, "LOSSY_OCC with the buffer empty");
    reg_expect(REG_SHARED_OCC, 0, "SHARED_OCC with the buffer empty");
    reg_expect(REG_TRIM_COUNT, 4, "TRIM_COUNT");
    if (xoff[0][5]) begin
      fail("pfc_xoff0[5] high with the buffer empty");
    end

    // a later lossy packet is admitted
    void'(new_packet(0, 0, 4, 3, 1'b0, 6'd20));
    wait_sent(100);
    wait_delivered(500);
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT");
    if (xoff != '0) begin
      fail($sformatf("XOFF %h with the buffer empty", xoff));
    end
  endtask

  // A pop that finds the follower's refill read still waiting leaves the head slot to be
  // refilled, and an append offered before that lands must not fix the head's next field, or the
  // queue goes on from a stale descriptor. The refill waits only when another queue wins the
  // descriptor SRAM group, so queue (0, 0) first fills banks 0 and 1, the later cells of egress 0
  // go to banks 2 and 3, and their descriptors share a group with those of egress 1. Then one-cell
  // packets from both ports stream into queue (0, 2) while egress 0 pops it as fast as its
  // scheduler port allows and egress 1 drains queue (1, 1). All classes are lossless, so no packet
  // is dropped.
  task automatic run_refill();
    mac_on = '{1'b1, 1'b0};
    for (int number = 0; number < 64; number++) begin
      void'(new_packet(0, 0, 0, 8, 1'($urandom), 6'($urandom)));
    end
    wait_sent(2000);
    wait_cycles(50);
    mac_on = '{1'b1, 1'b1};
    sched_mode = '{SCHED_COUNTED, SCHED_COUNTED};
    sched_classes = '{8'h04, 8'h02};
    for (int step = 0; step < 5000; step++) begin
      for (int port = 0; port < 2; port++) begin
        while (mac_queue[port].size() < 4) begin
          if ($urandom_range(99) < 65) begin
            void'(new_packet(port, 0, 2, 1, 1'($urandom), 6'($urandom)));
          end else begin
            void'(new_packet(port, 1, 1, 1, 1'($urandom), 6'($urandom)));
          end
        end
      end
      wait_cycles(1);
    end
    wait_sent(2000);
    sched_classes[0] = 8'h05;
    wait_delivered(20000);
    $display("refill: %0d packets delivered, %0d empty answers", delivered, empty_answers);
  endtask

  initial begin
    string       test;
    int unsigned seed;
    test = "steer";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    salt = $urandom;
    start_up();
    case (test)
      "steer":     run_steer();
      "trim_pool": run_trim_pool();
      "refill":    run_refill();
      default:     fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
