`timescale 1ns/1ps

// Deming-BM top-level testbench
module dbm_tb;

  import dbm_pkg::*;
  import dbm_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_LOSSLESS_MASK  = 12'h010;
  localparam logic [11:0] REG_LOSSLESS_LIMIT = 12'h014;
  localparam logic [11:0] REG_LOSSY_LIMIT    = 12'h018;
  localparam logic [11:0] REG_SHARED_LIMIT   = 12'h01c;
  localparam logic [11:0] REG_XOFF_THRESH    = 12'h020;
  localparam logic [11:0] REG_XON_THRESH     = 12'h024;
  localparam logic [11:0] REG_TRIM_CTRL      = 12'h030;
  localparam logic [11:0] REG_TRIM_TIMEOUT   = 12'h034;
  localparam logic [11:0] REG_LOSSLESS_OCC   = 12'h040;
  localparam logic [11:0] REG_LOSSY_OCC      = 12'h044;
  localparam logic [11:0] REG_SHARED_OCC     = 12'h048;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h050;
  localparam logic [11:0] REG_NOCREDIT_COUNT = 12'h054;
  localparam logic [11:0] REG_TRIM_COUNT     = 12'h058;

  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_BAD   = 2;

  // cycles a reset takes to act through its synchronizer, and slack around it
  localparam int RESET_ACT  = 8;
  localparam int RESET_SYNC = 4;
  localparam int HRESET_ACT = 5;

  // the MAC stops starting packets of a class this many cycles after its XOFF
  localparam int XOFF_REACT = 6;

  // XOFF may follow the bench's occupancy model this much later or earlier, and a cell's
  // occupancy is released when its read is granted, that many cycles before it leaves
  localparam int GRANT_TO_EGRESS  = 5;
  localparam int XOFF_MODEL_DELAY = 7;
  localparam int XOFF_LAG         = 6;
  localparam int XOFF_LEAD        = 3;

  localparam int MAX_CREDITS = 2 * WB_DEPTH;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  period_ns;
  real  sample_delay;

  // design ports
  logic         ig0_valid;
  logic [511:0] ig0_data;
  logic [63:0]  ig0_meta;
  logic         ig0_credit;
  logic         ig1_valid;
  logic [511:0] ig1_data;
  logic [63:0]  ig1_meta;
  logic         ig1_credit;
  logic         eg0_valid;
  logic [511:0] eg0_data;
  logic [63:0]  eg0_meta;
  logic         eg1_valid;
  logic [511:0] eg1_data;
  logic [63:0]  eg1_meta;
  logic         sch0_deq_valid;
  logic [2:0]   sch0_deq_qid;
  logic         sch0_deq_ready;
  logic         sch0_deq_empty;
  logic         sch1_deq_valid;
  logic [2:0]   sch1_deq_qid;
  logic         sch1_deq_ready;
  logic         sch1_deq_empty;
  logic [15:0]  sch_qstat_nonempty;
  logic [7:0]   pfc_xoff0;
  logic [7:0]   pfc_xoff1;
  logic [7:0]   pfc_pause0;
  logic [7:0]   pfc_pause1;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  dbm_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ig0_valid          (ig0_valid),
    .ig0_data           (ig0_data),
    .ig0_meta           (ig0_meta),
    .ig0_credit         (ig0_credit),
    .ig1_valid          (ig1_valid),
    .ig1_data           (ig1_data),
    .ig1_meta           (ig1_meta),
    .ig1_credit         (ig1_credit),
    .eg0_valid          (eg0_valid),
    .eg0_data           (eg0_data),
    .eg0_meta           (eg0_meta),
    .eg1_valid          (eg1_valid),
    .eg1_data           (eg1_data),
    .eg1_meta           (eg1_meta),
    .sch0_deq_valid     (sch0_deq_valid),
    .sch0_deq_qid       (sch0_deq_qid),
    .sch0_deq_ready     (sch0_deq_ready),
    .sch0_deq_empty     (sch0_deq_empty),
    .sch1_deq_valid     (sch1_deq_valid),
    .sch1_deq_qid       (sch1_deq_qid),
    .sch1_deq_ready     (sch1_deq_ready),
    .sch1_deq_empty     (sch1_deq_empty),
    .sch_qstat_nonempty (sch_qstat_nonempty),
    .pfc_xoff0          (pfc_xoff0),
    .pfc_xoff1          (pfc_xoff1),
    .pfc_pause0         (pfc_pause0),
    .pfc_pause1         (pfc_pause1),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // A second, modelled AHB slave can hold the bus with wait states, so the design sees
  // address phases while HREADY is low.
  logic other_slave_busy;
  bit   hwdata_first_cycle_only;
  assign ahb_hready = other_slave_busy ? 1'b0 : ahb_hreadyout;

  // bench state

  string       test_name;
  bit          verbose;
  bit          finished;
  int          cyc;
  int          hcyc;
  int          max_cycles;
  int unsigned seed;
  bit          seed_given;

  tb_mac       mac[2];
  tb_sched     sched[2];
  tb_admission adm;
  tb_packet    packets[int unsigned];
  tb_packet    all_packets[$];
  int unsigned next_packet_id;
  int          flow_next[32];
  int          flow_last[2][32];

  // reset tracking, driven from the sequences
  bit          core_reset_request;
  int          core_fall_cycle;
  int          core_rise_cycle;
  bit          core_judged;
  bit          first_credit_pending;
  int          hreset_fall_cycle;
  bit          fabric_in_reset;

  // configuration as written
  logic [7:0]  cfg_lossless_mask;
  int          cfg_xoff_thresh;
  int          cfg_xon_thresh;
  int          cfg_trim_class;
  logic [5:0]  cfg_trim_dscp;
  int          cfg_trim_timeout;

  // generators
  localparam int GEN_OFF      = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM   = 2;
  localparam int GEN_MIXED    = 3;
  int          gen_mode[2];
  int          gen_count[2];
  bit [7:0]    gen_classes[2];
  int          gen_dst_weight[2];

  // pause drive, per egress port and class
  logic [7:0]  pause_drive[2];
  int          pause_rise_cycle[2][8];
  int          pause_fall_cycle[2][8];
  int          last_request_cycle[2][8];
  int          last_transfer[2];
  logic [15:0] status_before;

  // egress
  tb_packet    egress_packet[2];
  int          egress_seq[2];

  // occupancy models
  int          lossless_in;
  int          lossless_out;
  int          lossy_out;
  int          lossy_charge_base;
  int          lossy_bound;
  tb_packet    lossy_release_list[$];
  logic [7:0]  xoff_model[2];
  logic [7:0]  xoff_model_history[64][2];
  logic [7:0]  xoff_actual_history[64][2];
  int          charge_history[64][2][8];
  int          release_history[64][2][8];
  int          lossy_charge_history[64];
  int          lossy_release_history[64];
  int          model_occupancy[2][8];
  int          model_lossy_released;
  bit          xoff_check;
  int          xoff_check_since;
  bit          trim_run;

  // expected counters since the last core reset
  int          drops_expected;
  int          nocredit_expected;
  int          trims_seen;
  tb_packet    rogue_packets[$];

  // latency and throughput
  int          latency_checked;
  int          latency_max;
  int          cells_in_total;
  int          cells_out_total;
  bit          window_on;
  int          window_in;
  int          window_out;
  int          window_starved[2];
  int          window_credits[2];
  bit          credit_seen[2][4];

  // clocks

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    period_ps    = int'(period_ns * 1000.0);
    high_ps      = period_ps / 2;
    sample_delay = period_ns / 8.0;
    clk = 1'b0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Fabric clock, asynchronous, 400 MHz. It runs 0.8% slow, so its phase against clk drifts by a
  // core period in about 40 of its cycles. The crossing is then seen at every phase, including a
  // request that takes three core cycles to cross while the fabric side has moved on. The regs run
  // takes it 0.8% fast instead, so the core can take a request more than one fabric cycle after
  // the slave raised it, and the slave must still hold the access unchanged.
  real hclk_half;

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(hclk_half);
      hclk = 1'b1;
      #(hclk_half);
      hclk = 1'b0;
    end
  end

  always @(posedge hclk) begin
    hcyc <= hcyc + 1;
  end

  // helpers

  function automatic tb_packet new_packet(int port, int destination, int class_id, bit is_ipv4, int bytes,
                                          bit length_known);
    tb_packet pkt;
    pkt = new();
    next_packet_id++;
    pkt.build(next_packet_id, port, destination, class_id, is_ipv4, bytes, length_known, cyc);
    packets[pkt.id] = pkt;
    all_packets.push_back(pkt);
    return pkt;
  endfunction

  function automatic void queue_packet(tb_packet pkt);
    mac[pkt.in_port].fifo.push_back(pkt);
  endfunction

  function automatic tb_packet send_packet(int port, int destination, int class_id, int bytes);
    tb_packet pkt;
    pkt = new_packet(port, destination, class_id, ($urandom % 2) == 1, bytes, 1'b1);
    queue_packet(pkt);
    return pkt;
  endfunction

  function automatic logic [7:0] xoff_pins(int port);
    return (port == 0) ? pfc_xoff0 : pfc_xoff1;
  endfunction

  function automatic bit core_quiet_window();
    return (cyc >= core_fall_cycle + RESET_ACT) && (!rst_n || cyc <= core_rise_cycle + RESET_SYNC - 1);
  endfunction

  function automatic bit core_in_reset();
    return !rst_n || cyc <= core_rise_cycle + RESET_SYNC;
  endfunction

  function automatic bit egress_tolerated();
    return (cyc < core_fall_cycle + RESET_ACT) && (core_fall_cycle > 0);
  endfunction

  // generators

  function automatic int mixed_length();
    int choice;
    choice = $urandom % 16;
    case (choice)
      0, 1, 2: return 64;
      3, 4:    return 65;
      5:       return 128;
      6:       return 200 + $urandom % 300;
      7:       return 1500;
      8:       return 1024 + $urandom % 1024;
      9:       return 4000 + $urandom % 1000;
      10:      return 9216;
      11:      return 64 + $urandom % 256;
      12:      return 2048;
      13:      return 9000 + $urandom % 217;
      default: return 64 + $urandom % 1400;
    endcase
  endfunction

  function automatic int pick_class(int port);
    int cls;
    for (int attempt = 0; attempt < 64; attempt++) begin
      cls = $urandom % 8;
      if (gen_classes[port][cls]) begin
        return cls;
      end
    end
    return 0;
  endfunction

  function automatic void generate_traffic(int port);
    tb_packet pkt;
    int       number;
    int       destination;
    int       cls;
    int       bytes;
    bit       known;
    while (gen_mode[port] != GEN_OFF && mac[port].fifo.size() < 4) begin
      number = gen_count[port];
      gen_count[port]++;
      known  = 1'b1;
      case (gen_mode[port])
        GEN_WORKLOAD: begin
          // every port cycles through both egress ports and all eight classes
          destination = (number + port) % 2;
          cls         = ((number / 2) + 4 * port) % 8;
          bytes       = 65;
        end
        GEN_RANDOM: begin
          destination = $urandom % 2;
          cls         = $urandom % 8;
          bytes       = 65;
        end
        default: begin
          destination = (($urandom % 100) < gen_dst_weight[port]) ? 1 : 0;
          cls         = pick_class(port);
          bytes       = mixed_length();
          known       = ($urandom % 4) != 0;
        end
      endcase
      pkt = new_packet(port, destination, cls, ($urandom % 2) == 1, bytes, known);
      queue_packet(pkt);
    end
  endfunction

  // ingress MACs

  function automatic void lossy_bound_charge(tb_packet pkt, int index);
    if (index == 0) begin
      pkt.reserve = reservation(pkt.pkt_len);
      if (pkt.exact != ADMIT_NO) begin
        lossy_bound += pkt.reserve;
      end
    end
    if (pkt.exact == ADMIT_NO) begin
      return;
    end
    if (index + 1 > pkt.reserve) begin
      lossy_bound++;
    end
    if (index == pkt.count - 1 && pkt.count < pkt.reserve) begin
      lossy_release_list.push_back(pkt);
    end
  endfunction

  function automatic void account_cell(int port, tb_packet pkt, int index);
    int shared;
    if (index == 0) begin
      pkt.sop_cycle = cyc;
      pkt.state     = PKT_SENDING;
      pkt.lossless  = cfg_lossless_mask[pkt.cls];
      pkt.flow_seq  = flow_next[pkt.flow];
      flow_next[pkt.flow]++;
      pkt.trim_possible = trim_run && pkt.lossless;
    end
    adm.arrive(pkt, index);
    if (pkt.lossless) begin
      lossless_in++;
      charge_history[cyc % 64][port][pkt.cls]++;
      pkt.must_admit = 1'b1;
    end else begin
      if (index == 0) begin
        shared = adm.shared_occ(lossless_in - lossless_out, lossy_bound - lossy_out + reservation(pkt.pkt_len));
        pkt.must_admit = !trim_run && (shared <= adm.shared_limit) && (pkt.exact != ADMIT_NO)
                         && (pkt.exact != ADMIT_EITHER);
      end
      lossy_bound_charge(pkt, index);
    end
    pkt.cells_sent++;
    cells_in_total++;
    if (window_on) begin
      window_in++;
    end
    if (index == pkt.count - 1) begin
      pkt.eop_cycle = cyc;
      pkt.state     = PKT_SENT;
    end
  endfunction

  function automatic void mac_drive(int port, output logic valid, inout logic [511:0] data,
                                    inout logic [63:0] meta);
    tb_mac    m;
    tb_packet pkt;
    int       index;
    m     = mac[port];
    valid = 1'b0;
    // line rate of a 400GbE port at 65-byte frames: 50 cells in 51 cycles
    if (m.paced) begin
      m.pace_sum += 50;
      if (m.pace_sum >= 51) begin
        m.pace_sum -= 51;
        m.available++;
      end
    end
    if (!rst_n) begin
      return;
    end

    // a cell without a credit, as a faulty MAC would send it
    if (m.rogue_request) begin
      m.rogue_request = 1'b0;
      pkt = new_packet(port, 0, 0, 1'b0, 64, 1'b1);
      pkt.rogue          = 1'b1;
      pkt.rogue_in_reset = m.rogue_in_reset;
      pkt.sop_cycle      = cyc;
      m.rogue_in_reset   = 1'b0;
      rogue_packets.push_back(pkt);
      m.hold_until = cyc + 3;
      valid = 1'b1;
      data  = pkt.cells[0];
      meta  = pkt.meta(0);
      return;
    end

    if (window_on) begin
      window_credits[port] += m.credits;
      if (m.fifo.size() > 0 && m.credits == 0 && (!m.paced || m.available > 0)) begin
        window_starved[port]++;
      end
    end
    if (m.freeze || cyc <= m.hold_until || m.fifo.size() == 0 || m.credits == 0) begin
      return;
    end
    if (m.paced && m.available == 0) begin
      return;
    end
    pkt   = m.fifo[0];
    index = pkt.cells_sent;
    if (index == 0 && m.honor_xoff && m.xoff_age[pkt.cls] >= XOFF_REACT) begin
      return;
    end
    valid = 1'b1;
    data  = pkt.cells[index];
    meta  = pkt.meta(index);
    account_cell(port, pkt, index);
    m.credits--;
    if (m.paced) begin
      m.available--;
    end
    if (pkt.state == PKT_SENT) begin
      void'(m.fifo.pop_front());
    end
  endfunction

  // credits are judged only after the reset has acted
  function automatic void mac_sample(int port, logic credit);
    tb_mac m;
    m = mac[port];
    credit_seen[port][cyc % 4] = credit;
    if (!core_judged) begin
      return;
    end
    // The MAC's counter is cleared by the same reset, through a synchronizer as deep as the
    // design's, so pulses that the design sent before its own reset acted are dropped too.
    if (core_in_reset()) begin
      m.reset();
      if (credit && core_quiet_window()) begin
        fail($sformatf("ig%0d_credit during core reset", port));
      end
      return;
    end
    if (credit) begin
      if (first_credit_pending) begin
        first_credit_pending = 1'b0;
        if (cyc > core_rise_cycle + 16) begin
          fail($sformatf("first credit %0d cycles after rst_n rose, more than 16", cyc - core_rise_cycle));
        end
      end
      m.credits++;
      m.credit_pulses++;
      if (m.credits > MAX_CREDITS) begin
        fail($sformatf("ingress %0d holds %0d credits, more than %0d", port, m.credits, MAX_CREDITS));
      end
    end
    for (int cls = 0; cls < 8; cls++) begin
      if (xoff_pins(port)[cls]) begin
        m.xoff_age[cls]++;
      end else begin
        m.xoff_age[cls] = 0;
      end
    end
  endfunction

  // A cell sent without a credit is dropped and counted, unless a credit pulse comes in the
  // same cycle, which the cell then already has. During a core reset it is ignored and not
  // counted.
  function automatic void rogue_settle();
    foreach (rogue_packets[index]) begin
      tb_packet pkt;
      int       port;
      pkt  = rogue_packets[index];
      port = pkt.in_port;
      if (cyc == pkt.sop_cycle && !pkt.void_packet) begin
        if (pkt.rogue_in_reset) begin
          pkt.state = PKT_SENT;
        end else if (credit_seen[port][cyc % 4] && rst_n) begin
          pkt.rogue = 1'b0;
          account_cell(port, pkt, 0);
          mac[port].credits--;
        end else begin
          pkt.rogue_definite = 1'b1;
          pkt.state          = PKT_SENT;
          nocredit_expected++;
        end
      end
    end
    while (rogue_packets.size() > 0 && rogue_packets[0].sop_cycle < cyc) begin
      void'(rogue_packets.pop_front());
    end
  endfunction

  // scheduler

  function automatic bit class_paused(int port, int cls);
    return pause_drive[port][cls] || (cyc < pause_fall_cycle[port][cls] + 12);
  endfunction

  function automatic void sched_drive(int port, output logic valid, output logic [2:0] qid);
    tb_sched s;
    int      cls;
    int      candidate;
    s = sched[port];
    if (s.mode == SCHED_PACED) begin
      s.pace_sum += 50;
      if (s.pace_sum >= 51) begin
        s.pace_sum -= 51;
        if (s.tokens < 4) begin
          s.tokens++;
        end
      end
    end
    if (!s.request_valid && ((!core_in_reset() && cyc > core_rise_cycle + RESET_ACT) || s.in_reset_request)) begin
      if (s.mode == SCHED_DIRECTED && s.directed.size() > 0) begin
        s.request_valid = 1'b1;
        s.request_qid   = s.directed.pop_front();
      end else if ((s.mode == SCHED_EAGER || (s.mode == SCHED_PACED && s.tokens >= 2))
                   && s.open_count() < s.max_outstanding) begin
        candidate = -1;
        for (int step = 1; step <= 8; step++) begin
          cls = (s.round_robin + step) % 8;
          if (candidate < 0 && s.classes[cls] && sch_qstat_nonempty[port * 8 + cls]
              && s.outstanding[cls] == 0 && cyc >= s.guard[cls] && !class_paused(port, cls)) begin
            candidate = cls;
          end
        end
        if (candidate >= 0) begin
          s.round_robin   = candidate;
          s.request_valid = 1'b1;
          s.request_qid   = candidate;
          if (s.mode == SCHED_PACED) begin
            s.tokens -= 2;
          end
        end
      end
    end
    valid = s.request_valid;
    qid   = 3'(s.request_qid);
  endfunction

  // A lossless queue that is paused, or was until recently, may have just lost its head to trim.
  function automatic bit trim_may_pop(int port, int cls);
    return trim_run && cfg_lossless_mask[cls] && (pause_drive[port][cls] || cyc < pause_fall_cycle[port][cls] + 16);
  endfunction

  function automatic bit egress_busy(int port);
    return (sched[port].open_count() > 0) || (egress_packet[port] != null);
  endfunction


  function automatic void sched_sample(int port, logic ready, logic empty);
    tb_sched   s;
    tb_request record;
    s = sched[port];

    // an empty answer belongs to the newest request three or more cycles old
    if (empty && core_judged) begin
      if (core_quiet_window()) begin
        fail($sformatf("sch%0d_deq_empty during core reset", port));
      end else if (!egress_tolerated() && rst_n) begin
        record = s.take_empty(cyc);
        if (record == null) begin
          fail($sformatf("sch%0d_deq_empty, but the newest request three cycles old has no answer due", port));
        end else begin
          if ((s.mode == SCHED_EAGER || s.mode == SCHED_PACED) && !trim_run) begin
            fail($sformatf("egress %0d: queue %0d answered empty while its status showed a packet",
                           port, record.qid));
          end
          if (record.quiet && cyc != record.cycle + 3) begin
            fail($sformatf("egress %0d: empty answer %0d cycles after the request, expected 3", port,
                           cyc - record.cycle));
          end
          s.guard[record.qid] = cyc + 3;
          if (verbose) begin
            $display("%0d: sch%0d empty answer to the request of cycle %0d", cyc, port, record.cycle);
          end
        end
      end
    end

    // ready is low in the cycle after every transfer
    if (ready && last_transfer[port] == cyc - 1 && rst_n) begin
      fail($sformatf("sch%0d_deq_ready high in the cycle after a transfer", port));
    end
    if (s.request_valid && ready) begin
      last_transfer[port] = cyc;
    end

    // transfer; one taken while the reset acts is lost with it
    if (s.request_valid && ready) begin
      if (core_quiet_window()) begin
        fail($sformatf("sch%0d_deq_ready accepted a request during core reset", port));
      end
      if (!rst_n || cyc < core_fall_cycle + RESET_ACT) begin
        s.request_valid = 1'b0;
      end else begin
        if (verbose) begin
          $display("%0d: sch%0d request for queue %0d", cyc, port, s.request_qid);
        end
        last_request_cycle[port][s.request_qid] = cyc;
        record       = new();
        record.qid   = s.request_qid;
        record.cycle = cyc;
        // the latency bound holds whenever the engine has no earlier packet to send; after a
        // trim pop the pop may also wait for a head-cache refill
        record.quiet = !egress_busy(port) && !trim_may_pop(port, s.request_qid);
        record.state = REQ_OPEN;
        s.records.push_back(record);
        s.outstanding[record.qid]++;
        s.transfers++;
        s.request_valid = 1'b0;
      end
    end else if (core_quiet_window() && ready) begin
      fail($sformatf("sch%0d_deq_ready high during core reset", port));
    end
  endfunction

  // egress checks

  function automatic void release_cell(tb_packet pkt);
    // any release makes the order of charges and releases uncertain
    adm.valid = 1'b0;
    if (pkt.trimmed) begin
      lossless_out += pkt.count;
      xoff_release(pkt.in_port, pkt.cls, pkt.count, 1'b1);
    end else if (pkt.lossless) begin
      lossless_out++;
      xoff_release(pkt.in_port, pkt.cls, 1, 1'b1);
    end else begin
      lossy_out++;
      xoff_release(pkt.in_port, pkt.cls, 1, 1'b0);
    end
  endfunction

  function automatic void egress_start(int port, tb_packet pkt, eg_meta_t meta);
    tb_request record;
    int        qid;
    bit        wrong_queue;
    pkt.trimmed = meta.trimmed;
    if (pkt.state == PKT_LEAVING || pkt.state == PKT_DELIVERED) begin
      fail($sformatf("%s leaves egress %0d a second time", pkt.name(), port));
    end
    if (pkt.void_packet) begin
      fail($sformatf("%s, lost to a core reset, leaves egress %0d after it", pkt.name(), port));
    end
    if (pkt.state == PKT_WAITING || pkt.state == PKT_SENDING) begin
      fail($sformatf("%s leaves egress %0d before its last cell arrived", pkt.name(), port));
    end
    if (pkt.rogue) begin
      fail($sformatf("%s arrived without a credit and must have been dropped", pkt.name()));
    end
    if (pkt.dst != port) begin
      fail($sformatf("%s leaves egress %0d", pkt.name(), port));
    end
    if (pkt.trimmed && !pkt.trim_possible) begin
      fail($sformatf("%s leaves trimmed, but no trim was possible", pkt.name()));
    end
    // the timer restarts from zero with every pause
    if (pkt.trimmed && cyc < pause_rise_cycle[pkt.dst][pkt.cls] + cfg_trim_timeout) begin
      fail($sformatf("%s trimmed %0d cycles into its queue's pause, before the timeout of %0d", pkt.name(),
                     cyc - pause_rise_cycle[pkt.dst][pkt.cls], cfg_trim_timeout));
    end
    if (!pkt.lossless && pkt.exact == ADMIT_NO) begin
      fail($sformatf("%s was admitted, but the admission rule drops it", pkt.name()));
    end
    if (verbose) begin
      $display("%0d: eg%0d starts %s, trimmed %0d", cyc, port, pkt.name(), pkt.trimmed);
    end
    pkt.state           = PKT_LEAVING;
    pkt.first_out_cycle = cyc;
    pkt.cells_out       = 0;

    // per-flow order on each path
    if (pkt.flow_seq <= flow_last[pkt.trimmed][pkt.flow]) begin
      fail($sformatf("%s leaves out of order in its flow (number %0d after %0d)", pkt.name(), pkt.flow_seq,
                     flow_last[pkt.trimmed][pkt.flow]));
    end
    flow_last[pkt.trimmed][pkt.flow] = pkt.flow_seq;

    // its request
    qid    = pkt.trimmed ? cfg_trim_class : pkt.cls;
    record = sched[port].match_packet(qid, wrong_queue);
    if (record == null) begin
      fail($sformatf("%s leaves egress %0d from queue %0d with no request for it", pkt.name(), port, qid));
    end else begin
      if (wrong_queue) begin
        fail($sformatf("%s from queue %0d answers the oldest request of egress %0d, which was for queue %0d",
                       pkt.name(), qid, port, record.qid));
      end
      sched[port].guard[qid] = cyc + 3;
      record.first_cell      = cyc;
      if (record.quiet) begin
        latency_checked++;
        if (cyc - record.cycle > latency_max) begin
          latency_max = cyc - record.cycle;
        end
        if (cyc - record.cycle > 8) begin
          fail($sformatf("egress %0d: first cell of %s %0d cycles after its request, more than 8",
                         port, pkt.name(), cyc - record.cycle));
        end
      end
    end
  endfunction

  function automatic void egress_cell(int port, logic [511:0] data, logic [63:0] meta_bits);
    eg_meta_t     meta;
    tb_packet     pkt;
    int unsigned  id;
    int           index;
    logic [511:0] expected;
    meta  = eg_meta_t'(meta_bits);
    id    = {cell_byte(data, 60), cell_byte(data, 61), cell_byte(data, 62), cell_byte(data, 63)};
    index = {cell_byte(data, 58), cell_byte(data, 59)};
    cells_out_total++;
    if (window_on) begin
      window_out++;
    end
    if (egress_tolerated()) begin
      egress_packet[port] = null;
      return;
    end
    if (meta.reserved != '0) begin
      fail($sformatf("eg%0d_meta reserved bits %h", port, meta.reserved));
    end

    // first cell of a packet
    if (egress_packet[port] == null) begin
      if (!meta.sop || meta.seq != 0) begin
        fail($sformatf("eg%0d cell (seq %0d, packet %0d) without a start of packet", port, meta.seq, id));
        return;
      end
      if (cell_byte(data, 56) != 8'ha5 || !packets.exists(id)) begin
        fail($sformatf("eg%0d cell with unknown contents (packet id %0d)", port, id));
        return;
      end
      pkt = packets[id];
      egress_start(port, pkt, meta);
      egress_packet[port] = pkt;
      egress_seq[port]    = 0;
    end
    pkt = egress_packet[port];

    // cell in order
    if (packets.exists(id) && packets[id] != pkt) begin
      fail($sformatf("eg%0d cell of packet %0d inside %s", port, id, pkt.name()));
    end
    if (index != egress_seq[port] || meta.seq != 8'(egress_seq[port])) begin
      fail($sformatf("eg%0d %s: cell %0d (seq field %0d) where cell %0d was due", port, pkt.name(), index,
                     meta.seq, egress_seq[port]));
    end
    if (pkt.trimmed) begin
      expected = trimmed_cell(pkt.cells[0], pkt.ipv4, cfg_trim_dscp);
    end else if (egress_seq[port] < pkt.count) begin
      expected = pkt.cells[egress_seq[port]];
    end else begin
      expected = '0;
      fail($sformatf("eg%0d %s: more cells than the packet has", port, pkt.name()));
    end
    if (data !== expected) begin
      fail($sformatf("eg%0d %s (trimmed %0d) cell %0d data differs: first difference in byte %0d (%h, expected %h)",
                     port, pkt.name(), pkt.trimmed, egress_seq[port], first_difference(data, expected),
                     cell_byte(data, first_difference(data, expected)),
                     cell_byte(expected, first_difference(data, expected))));
    end

    // metadata
    if (pkt.trimmed) begin
      if (meta.count != 1 || meta.seq != 0 || !meta.sop || !meta.eop || meta.trimmed != 1
          || meta.lossless != 0 || meta.cls != 3'(cfg_trim_class)) begin
        fail($sformatf("eg%0d %s trimmed: metadata %h", port, pkt.name(), meta_bits));
      end
      if (meta.last_bytes != ((pkt.count > 1) ? 6'd0 : 6'(pkt.last_bytes))) begin
        fail($sformatf("eg%0d %s trimmed: last_bytes %0d", port, pkt.name(), meta.last_bytes));
      end
    end else begin
      if (meta.count != 8'(pkt.count) || meta.cls != 3'(pkt.cls) || meta.lossless != pkt.lossless
          || meta.trimmed != 0 || meta.sop != (egress_seq[port] == 0)
          || meta.eop != (egress_seq[port] == pkt.count - 1)) begin
        fail($sformatf("eg%0d %s cell %0d: metadata %h", port, pkt.name(), egress_seq[port], meta_bits));
      end
      if (meta.eop && meta.last_bytes != 6'(pkt.last_bytes)) begin
        fail($sformatf("eg%0d %s: last_bytes %0d, expected %0d", port, pkt.name(), meta.last_bytes,
                       pkt.last_bytes));
      end
    end
    if (meta.ipv4 != pkt.ipv4 || meta.in_port != 1'(pkt.in_port) || meta.arrival != pkt.arrival) begin
      fail($sformatf("eg%0d %s: ipv4, in_port or arrival wrong in metadata %h", port, pkt.name(), meta_bits));
    end

    release_cell(pkt);
    pkt.cells_out++;
    egress_seq[port]++;
    if (meta.eop || pkt.trimmed || egress_seq[port] >= pkt.count) begin
      pkt.state = PKT_DELIVERED;
      if (pkt.trimmed) begin
        trims_seen++;
      end
      egress_packet[port] = null;
    end
  endfunction

  function automatic int first_difference(logic [511:0] actual, logic [511:0] expected);
    for (int index = 0; index < 64; index++) begin
      if (cell_byte(actual, index) !== cell_byte(expected, index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // XOFF model

  // A cell's occupancy is released when its read is granted, five cycles before it leaves
  // the egress pins. The model therefore runs XOFF_MODEL_DELAY cycles behind the pins, so
  // that every release of the modelled cycle is known.
  function automatic void xoff_release(int port, int cls, int cells, bit lossless);
    int slot;
    slot = (cyc - GRANT_TO_EGRESS) % 64;
    if (lossless) begin
      release_history[slot][port][cls] += cells;
    end else begin
      lossy_release_history[slot] += cells;
    end
  endfunction

  function automatic void xoff_update();
    int  model_cycle;
    int  slot;
    int  lossless;
    int  lossy;
    int  borrow;
    bit  pool;

    for (int port = 0; port < 2; port++) begin
      xoff_actual_history[cyc % 64][port] = xoff_pins(port);
    end
    model_cycle = cyc - XOFF_MODEL_DELAY;
    slot        = model_cycle % 64;
    lossless    = 0;
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        model_occupancy[port][cls] += charge_history[slot][port][cls] - release_history[slot][port][cls];
        lossless += model_occupancy[port][cls];
      end
    end
    model_lossy_released += lossy_release_history[slot];
    lossy  = lossy_charge_history[slot] - model_lossy_released;
    borrow = (lossy > adm.lossy_limit) ? lossy - adm.lossy_limit : 0;
    pool   = lossless >= adm.lossless_limit + adm.shared_limit - borrow;
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        if (!cfg_lossless_mask[cls]) begin
          xoff_model[port][cls] = 1'b0;
        end else if (model_occupancy[port][cls] >= cfg_xoff_thresh || (pool && model_occupancy[port][cls] > 0)) begin
          xoff_model[port][cls] = 1'b1;
        end else if (model_occupancy[port][cls] < cfg_xon_thresh && !pool) begin
          xoff_model[port][cls] = 1'b0;
        end
      end
      if (verbose && xoff_model[port] != xoff_model_history[(slot + 63) % 64][port]) begin
        $display("%0d: XOFF%0d model %b from cycle %0d", cyc, port, xoff_model[port], model_cycle);
      end
      if (verbose && xoff_pins(port) != xoff_actual_history[(cyc + 63) % 64][port]) begin
        $display("%0d: XOFF%0d pins %b", cyc, port, xoff_pins(port));
      end
      xoff_model_history[slot][port] = xoff_model[port];
    end
  endfunction

  // XOFF at cycle t must equal the model somewhere in [t - XOFF_LAG, t + XOFF_LEAD]
  function automatic void xoff_judge();
    int  judged;
    bit  matched;
    judged = cyc - XOFF_MODEL_DELAY - XOFF_LEAD;
    if (!xoff_check || judged - XOFF_LAG < xoff_check_since) begin
      return;
    end
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        matched = 1'b0;
        for (int when = judged - XOFF_LAG; when <= judged + XOFF_LEAD; when++) begin
          if (xoff_model_history[when % 64][port][cls] == xoff_actual_history[judged % 64][port][cls]) begin
            matched = 1'b1;
          end
        end
        if (!matched) begin
          fail($sformatf("pfc_xoff%0d[%0d] is %0d at cycle %0d, the occupancy model says %0d", port, cls,
                         xoff_actual_history[judged % 64][port][cls], judged,
                         xoff_model_history[judged % 64][port][cls]));
        end
      end
    end
  endfunction

  // history slots of a new cycle
  function automatic void xoff_new_cycle();
    int slot;
    slot = cyc % 64;
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        charge_history[slot][port][cls]  = 0;
        release_history[slot][port][cls] = 0;
      end
    end
    lossy_release_history[slot] = 0;
  endfunction

  function automatic void xoff_clear();
    for (int slot = 0; slot < 64; slot++) begin
      for (int port = 0; port < 2; port++) begin
        for (int cls = 0; cls < 8; cls++) begin
          charge_history[slot][port][cls]  = 0;
          release_history[slot][port][cls] = 0;
        end
        xoff_model_history[slot][port]  = '0;
        xoff_actual_history[slot][port] = '0;
      end
      lossy_release_history[slot] = 0;
      lossy_charge_history[slot]  = 0;
    end
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        model_occupancy[port][cls] = 0;
      end
      xoff_model[port] = '0;
    end
    model_lossy_released = 0;
  endfunction

  // One cycle: inputs change at the falling edge and outputs are sampled just after it, so
  // nothing races the design's rising edge.

  function automatic void core_reset_fall();
    core_fall_cycle = cyc;
    foreach (all_packets[index]) begin
      if (all_packets[index].state != PKT_DELIVERED && all_packets[index].state != PKT_WAITING) begin
        all_packets[index].void_packet = 1'b1;
      end
    end
    for (int port = 0; port < 2; port++) begin
      foreach (mac[port].fifo[index]) begin
        mac[port].fifo[index].void_packet = 1'b1;
      end
      mac[port].fifo.delete();
      mac[port].reset();
      sched[port].clear();
      egress_packet[port] = null;
    end
    adm.clear();
    adm.valid = 1'b0;
    adm.lossless_limit = 384;
    adm.lossy_limit    = 384;
    adm.shared_limit   = 128;
    lossless_in  = 0;
    lossless_out = 0;
    lossy_out    = 0;
    lossy_charge_base = 0;
    lossy_bound  = 0;
    lossy_release_list.delete();
    xoff_clear();
    drops_expected = 0;
    nocredit_expected = 0;
    trims_seen     = 0;
    cfg_defaults();
    xoff_check_since = cyc + 64;
  endfunction

  function automatic void cfg_defaults();
    cfg_lossless_mask = 8'h0f;
    cfg_xoff_thresh   = 40;
    cfg_xon_thresh    = 24;
    cfg_trim_class    = 7;
    cfg_trim_dscp     = 6'h01;
    cfg_trim_timeout  = 1000;
  endfunction

  task automatic drive_cycle();
    logic       valid;
    logic [2:0] qid;
    logic [511:0] data;
    logic [63:0]  meta;

    cyc = cyc + 1;
    error_cycle = cyc;

    // core reset pin
    if (rst_n && core_reset_request) begin
      rst_n = 1'b0;
      core_reset_fall();
    end else if (!rst_n && !core_reset_request) begin
      rst_n = 1'b1;
      core_rise_cycle = cyc;
      first_credit_pending = 1'b1;
    end
    if (!core_judged && cyc >= RESET_ACT) begin
      core_judged = 1'b1;
    end

    // delayed releases of unused lossy reservations
    while (lossy_release_list.size() > 0 && lossy_release_list[0].eop_cycle + 3 <= cyc) begin
      lossy_bound -= lossy_release_list[0].reserve - lossy_release_list[0].count;
      void'(lossy_release_list.pop_front());
    end

    adm.new_cycle();
    xoff_new_cycle();
    generate_traffic(0);
    generate_traffic(1);

    data = ig0_data;
    meta = ig0_meta;
    mac_drive(0, valid, data, meta);
    ig0_valid = valid;
    ig0_data  = data;
    ig0_meta  = meta;
    data = ig1_data;
    meta = ig1_meta;
    mac_drive(1, valid, data, meta);
    ig1_valid = valid;
    ig1_data  = data;
    ig1_meta  = meta;

    sched_drive(0, valid, qid);
    sch0_deq_valid = valid;
    sch0_deq_qid   = qid;
    sched_drive(1, valid, qid);
    sch1_deq_valid = valid;
    sch1_deq_qid   = qid;

    for (int cls = 0; cls < 8; cls++) begin
      for (int port = 0; port < 2; port++) begin
        if (pause_drive[port][cls] && !(port == 0 ? pfc_pause0[cls] : pfc_pause1[cls])) begin
          pause_rise_cycle[port][cls] = cyc;
        end
        if (!pause_drive[port][cls] && (port == 0 ? pfc_pause0[cls] : pfc_pause1[cls])) begin
          pause_fall_cycle[port][cls] = cyc;
        end
      end
    end
    pfc_pause0 = pause_drive[0];
    pfc_pause1 = pause_drive[1];
    lossy_charge_history[cyc % 64] = lossy_charge_base + adm.lossy_occ;
  endtask

  task automatic sample_cycle();
    mac_sample(0, ig0_credit);
    mac_sample(1, ig1_credit);
    rogue_settle();
    if (!core_judged) begin
      return;
    end
    sched_sample(0, sch0_deq_ready, sch0_deq_empty);
    sched_sample(1, sch1_deq_ready, sch1_deq_empty);
    if (eg0_valid) begin
      if (core_quiet_window()) begin
        fail("eg0_valid during core reset");
      end else begin
        egress_cell(0, eg0_data, eg0_meta);
      end
    end
    if (eg1_valid) begin
      if (core_quiet_window()) begin
        fail("eg1_valid during core reset");
      end else begin
        egress_cell(1, eg1_data, eg1_meta);
      end
    end
    if (core_quiet_window() && (sch_qstat_nonempty != '0 || pfc_xoff0 != '0 || pfc_xoff1 != '0)) begin
      fail("queue status or XOFF not cleared during core reset");
    end
    if (rst_n && cyc > core_rise_cycle + RESET_ACT) begin
      for (int cls = 0; cls < 8; cls++) begin
        if (!cfg_lossless_mask[cls] && (pfc_xoff0[cls] || pfc_xoff1[cls])) begin
          fail($sformatf("XOFF for lossy class %0d", cls));
        end
      end
    end
    xoff_update();
    xoff_judge();
    trim_timer_check();
  endtask

  // A paused lossless queue may lose its packets to trim only once its timer, which starts
  // from zero with the pause, reaches TRIM_TIMEOUT.
  function automatic void trim_timer_check();
    int qid;
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        qid = port * 8 + cls;
        if (trim_run && pause_drive[port][cls] && status_before[qid] && !sch_qstat_nonempty[qid]
            && cyc < pause_rise_cycle[port][cls] + cfg_trim_timeout
            && last_request_cycle[port][cls] < cyc - 12 && sched[port].outstanding[cls] == 0) begin
          fail($sformatf("queue %0d of egress %0d emptied %0d cycles into its pause, before the trim timeout of %0d",
                         cls, port, cyc - pause_rise_cycle[port][cls], cfg_trim_timeout));
        end
      end
    end
    status_before = sch_qstat_nonempty;
  endfunction

  // The clock process makes random choices of its own, so it is seeded as well.
  always @(negedge clk) begin
    if (seed_given && cyc == 0) begin
      void'($urandom(seed + 1));
    end
    drive_cycle();
    #(sample_delay);
    sample_cycle();
    if (error_count >= 10) begin
      finish_run();
    end
    if (cyc > max_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      finish_run();
    end
  end

  // slave idle during a fabric reset
  always @(negedge hclk) begin
    #(0.1);
    if (fabric_in_reset && hcyc >= hreset_fall_cycle + HRESET_ACT && core_judged) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("AHB slave not idle (HREADYOUT high, OKAY) during fabric reset");
      end
    end
  end

  // AHB master

  task automatic ahb_drive(input bit write, input logic [11:0] address, input logic [2:0] size,
                           input logic [1:0] trans);
    ahb_hsel   = 1'b1;
    ahb_htrans = trans;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
  endtask

  // Address phase, driven from a falling edge of hclk; it ends at the next rising edge
  // with HREADY high.
  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size,
                             input logic [1:0] trans);
    int guard;
    ahb_hsel   = 1'b1;
    ahb_htrans = trans;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    #(0.1);
    guard = 0;
    while (!ahb_hready) begin
      @(negedge hclk);
      #(0.1);
      guard++;
      if (guard > 400) begin
        fail("AHB: HREADY stuck low during an address phase");
        return;
      end
    end
  endtask

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Data phase from its first falling edge. Zero or more wait states with OKAY, then either
  // HREADYOUT high with OKAY, or two ERROR cycles with HREADYOUT low and then high.
  task automatic ahb_data(input logic [11:0] address, input logic [31:0] wdata, output int response,
                          output logic [31:0] rdata, output int waits);
    ahb_hwdata = wdata;
    waits      = 0;
    rdata      = '0;
    forever begin
      #(0.1);
      if (waits == 1 && hwdata_first_cycle_only) begin
        ahb_hwdata = ~wdata;
      end
      if (ahb_hreadyout && !ahb_hresp) begin
        response = AHB_OKAY;
        rdata    = ahb_hrdata;
        return;
      end
      if (!ahb_hreadyout && ahb_hresp) begin
        @(negedge hclk);
        ahb_idle();
        #(0.1);
        if (!(ahb_hreadyout && ahb_hresp)) begin
          fail($sformatf("AHB: ERROR response to 0x%03h not two cycles long", address));
          response = AHB_BAD;
        end else begin
          response = AHB_ERROR;
        end
        return;
      end
      if (ahb_hreadyout && ahb_hresp) begin
        fail($sformatf("AHB: ERROR response to 0x%03h without its first cycle", address));
        response = AHB_BAD;
        return;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB: no response to 0x%03h", address));
        response = AHB_BAD;
        return;
      end
      @(negedge hclk);
    end
  endtask

  // one single transfer whose address phase starts at the current falling edge of hclk
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output int response, output logic [31:0] rdata,
                              output int waits);
    ahb_address(write, address, size, 2'b10);
    @(negedge hclk);
    ahb_idle();
    ahb_data(address, wdata, response, rdata, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    int          response;
    logic [31:0] rdata;
    int          waits;
    @(negedge hclk);
    ahb_transfer(1'b1, address, 3'd2, value, response, rdata, waits);
    if (response != AHB_OKAY) begin
      fail($sformatf("AHB write of 0x%08h to 0x%03h answered %0d", value, address, response));
    end
    cfg_note(address, value);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int response;
    int waits;
    @(negedge hclk);
    ahb_transfer(1'b0, address, 3'd2, 32'h0, response, value, waits);
    if (response != AHB_OKAY) begin
      fail($sformatf("AHB read of 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // the bench's copy of what the design was told
  function automatic void cfg_note(logic [11:0] address, logic [31:0] value);
    case (address)
      REG_LOSSLESS_MASK:  cfg_lossless_mask  = value[7:0];
      REG_LOSSLESS_LIMIT: adm.lossless_limit = value[10:0];
      REG_LOSSY_LIMIT:    adm.lossy_limit    = value[10:0];
      REG_SHARED_LIMIT:   adm.shared_limit   = value[10:0];
      REG_XOFF_THRESH:    cfg_xoff_thresh    = value[10:0];
      REG_XON_THRESH:     cfg_xon_thresh     = value[10:0];
      REG_TRIM_CTRL: begin
        cfg_trim_class  = value[6:4];
        cfg_trim_dscp   = value[13:8];
      end
      REG_TRIM_TIMEOUT:   cfg_trim_timeout   = value[15:0];
      default: ;
    endcase
  endfunction

  // sequences

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_up();
    logic [31:0] value;
    core_reset_request = 1'b1;
    @(negedge hclk);
    hresetn           = 1'b0;
    fabric_in_reset   = 1'b1;
    hreset_fall_cycle = hcyc;
    wait_cycles(30);
    @(negedge hclk);
    hresetn         = 1'b1;
    fabric_in_reset = 1'b0;
    wait_cycles(4);
    core_reset_request = 1'b0;
    wait_cycles(2);
    // the core may still be in reset for the first accesses, which then answer ERROR
    value = '0;
    for (int attempt = 0; attempt < 50; attempt++) begin
      int response;
      int waits;
      @(negedge hclk);
      ahb_transfer(1'b0, REG_STATUS, 3'd2, 32'h0, response, value, waits);
      if (response == AHB_OKAY && value[0]) begin
        break;
      end
      value = '0;
    end
    if (!value[0]) begin
      fail("STATUS never shows the banks primed");
    end
    wait_until_credits(MAX_CREDITS);
    if (first_credit_pending) begin
      fail("no credit after the reset");
    end
  endtask

  task automatic wait_until_credits(int target);
    int waited;
    waited = 0;
    while ((mac[0].credits < target || mac[1].credits < target) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("ingress ports hold %0d and %0d credits after 200 idle cycles, expected %0d",
                     mac[0].credits, mac[1].credits, target));
    end
  endtask

  function automatic bit nothing_in_flight();
    for (int port = 0; port < 2; port++) begin
      if (mac[port].fifo.size() > 0 || egress_packet[port] != null || sched[port].request_valid
          || sched[port].directed.size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // serve every queue until nothing is left and the status has been clear for a while
  task automatic drain(int limit, bit serve);
    int quiet;
    int waited;
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
    for (int port = 0; port < 2; port++) begin
      mac[port].paced  = 1'b0;
      mac[port].freeze = 1'b0;
      if (serve) begin
        sched[port].mode    = SCHED_EAGER;
        sched[port].classes = 8'hff;
      end
    end
    quiet  = 0;
    waited = 0;
    while (quiet < 64 && waited < limit) begin
      wait_cycles(1);
      waited++;
      if (nothing_in_flight() && sch_qstat_nonempty == '0 && !eg0_valid && !eg1_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("drain not finished after %0d cycles: status %h, MAC queues %0d %0d", limit,
                     sch_qstat_nonempty, mac[0].fifo.size(), mac[1].fifo.size()));
    end
    sched[0].settle();
    sched[1].settle();
    sched[0].mode = SCHED_IDLE;
    sched[1].mode = SCHED_IDLE;
  endtask

  // After a drain every packet has left or was dropped, and the design's counters agree.
  task automatic account(string what);
    int dropped;
    dropped = 0;
    foreach (all_packets[index]) begin
      tb_packet pkt;
      pkt = all_packets[index];
      if (pkt.void_packet || pkt.state == PKT_WAITING) begin
        continue;
      end
      if (pkt.state == PKT_SENDING) begin
        fail($sformatf("%s: %s never finished arriving", what, pkt.name()));
      end else if (pkt.state == PKT_LEAVING) begin
        fail($sformatf("%s: %s left only %0d of its cells", what, pkt.name(), pkt.cells_out));
      end else if (pkt.state == PKT_SENT && !pkt.rogue) begin
        if (pkt.lossless) begin
          fail($sformatf("%s: lossless %s was lost", what, pkt.name()));
        end else if (pkt.must_admit) begin
          fail($sformatf("%s: lossy %s was dropped, but the pools had room for it", what, pkt.name()));
        end else if (pkt.exact == ADMIT_YES) begin
          fail($sformatf("%s: lossy %s was dropped, but the admission rule admits it", what, pkt.name()));
        end else begin
          dropped++;
        end
        pkt.state = PKT_DELIVERED;
        pkt.void_packet = 1'b1;
      end else if (pkt.state == PKT_SENT && pkt.rogue) begin
        pkt.void_packet = 1'b1;
      end
    end
    drops_expected += dropped;

    reg_expect(REG_DROP_COUNT, drops_expected, {what, ": DROP_COUNT"});
    reg_expect(REG_NOCREDIT_COUNT, nocredit_expected, {what, ": NOCREDIT_COUNT"});
    reg_expect(REG_TRIM_COUNT, trims_seen, {what, ": TRIM_COUNT"});
    reg_expect(REG_LOSSLESS_OCC, 0, {what, ": LOSSLESS_OCC after the drain"});
    reg_expect(REG_LOSSY_OCC, 0, {what, ": LOSSY_OCC after the drain"});
    reg_expect(REG_SHARED_OCC, 0, {what, ": SHARED_OCC after the drain"});
    if (pfc_xoff0 != '0 || pfc_xoff1 != '0) begin
      fail($sformatf("%s: XOFF %h %h still high after the drain", what, pfc_xoff1, pfc_xoff0));
    end
    $display("%s: %0d packets, %0d lossy dropped, %0d trimmed, cells in %0d out %0d", what, all_packets.size(),
             drops_expected, trims_seen, cells_in_total, cells_out_total);

    // the pools are empty again
    lossy_charge_base += adm.lossy_occ;
    adm.clear();
    adm.valid = 1'b0;
    lossless_in  = lossless_out;
    lossy_bound  = lossy_out;
  endtask

  // From an empty buffer with nothing leaving, admission follows from the order of arrival alone.
  function automatic void exact_begin();
    sched[0].mode = SCHED_IDLE;
    sched[1].mode = SCHED_IDLE;
    lossy_charge_base += adm.lossy_occ;
    adm.clear();
  endfunction

  // hold a port's MAC until all queued packets have gone in
  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((mac[0].fifo.size() > 0 || mac[1].fifo.size() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("ingress queues not sent after %0d cycles (%0d and %0d packets left)", limit,
                     mac[0].fifo.size(), mac[1].fifo.size()));
    end
  endtask

  // one request and its answer
  task automatic directed_request(int port, int qid, output bit empty, output tb_packet pkt);
    int        waited;
    tb_request record;
    sched[port].mode = SCHED_DIRECTED;
    sched[port].directed.push_back(qid);
    waited = 0;
    empty  = 1'b0;
    pkt    = null;
    record = null;
    while (waited < 400) begin
      wait_cycles(1);
      waited++;
      if (record == null && sched[port].directed.size() == 0 && !sched[port].request_valid
          && sched[port].records.size() > 0) begin
        record = sched[port].records[sched[port].records.size() - 1];
      end
      if (record != null && (record.state == REQ_PACKET || record.state == REQ_EMPTY)
          && egress_packet[port] == null) begin
        break;
      end
    end
    if (waited >= 400) begin
      fail($sformatf("egress %0d: no answer to a request for queue %0d", port, qid));
    end else begin
      empty = (record.state == REQ_EMPTY);
    end
  endtask

  // runs

  // Cycles from a lone cell at the ingress pins to the credit that it frees, with the
  // buffer idle. The MAC sends again one cycle later, so a port keeps its full rate only
  // while this plus one is within its credits.
  task automatic measure_credit_return(output int cycles);
    tb_packet pkt;
    int       start;
    int       pulses;
    wait_until_credits(MAX_CREDITS);
    pulses = mac[0].credit_pulses;
    pkt    = send_packet(0, 0, 0, 64);
    while (pkt.sop_cycle < 0) begin
      wait_cycles(1);
    end
    start = pkt.sop_cycle;
    while (mac[0].credit_pulses == pulses && cyc < start + 100) begin
      wait_cycles(1);
    end
    cycles = cyc - start;
    drain(200, 1'b1);
  endtask

  task automatic run_throughput(bit random_destinations);
    int window_start;
    int fill_start;
    int fill_end;
    int credit_return;
    real writes;
    real reads;
    measure_credit_return(credit_return);
    $display("FIGURE credit_return_cycles %0d", credit_return);
    if (credit_return > 5) begin
      fail($sformatf("a lone cell's credit came back after %0d cycles; the credit loop allows 5", credit_return));
    end
    for (int port = 0; port < 2; port++) begin
      gen_mode[port]      = random_destinations ? GEN_RANDOM : GEN_WORKLOAD;
      mac[port].paced     = 1'b1;
      mac[port].honor_xoff = 1'b1;
      sched[port].mode    = SCHED_PACED;
      sched[port].classes = 8'hff;
      sched[port].max_outstanding = 6;
    end

    // fill to the steady level, then measure
    wait_cycles(600);
    fill_start   = cells_in_total - cells_out_total;
    window_start = cyc;
    window_in    = 0;
    window_out   = 0;
    window_starved[0] = 0;
    window_starved[1] = 0;
    window_credits[0] = 0;
    window_credits[1] = 0;
    window_on    = 1'b1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(2000);
    window_on = 1'b0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    fill_end = cells_in_total - cells_out_total;
    writes = real'(window_in) / real'(cyc - window_start);
    reads  = real'(window_out) / real'(cyc - window_start);
    $display("buffer fill %0d cells at the window start, %0d at its end; %0d latency checks, longest %0d cycles",
             fill_start, fill_end, latency_checked, latency_max);
    $display("cycles with a cell waiting for a credit: %0d on ingress 0, %0d on ingress 1", window_starved[0],
             window_starved[1]);
    $display("credits held by the MACs on average: %0.2f and %0.2f of %0d", real'(window_credits[0]) / 2000.0,
             real'(window_credits[1]) / 2000.0, MAX_CREDITS);
    if (random_destinations) begin
      $display("FIGURE random_writes_per_cycle %0.4f", writes);
      $display("FIGURE random_reads_per_cycle %0.4f", reads);
    end else begin
      $display("FIGURE writes_per_cycle %0.4f", writes);
      $display("FIGURE reads_per_cycle %0.4f", reads);
      $display("FIGURE cycles %0d", cyc - window_start);
    end
    drain(3000, 1'b1);
    if (random_destinations) begin
      account("random");
    end else begin
      account("workload");
    end
  endtask

  task automatic run_mixed();
    for (int port = 0; port < 2; port++) begin
      gen_mode[port]       = GEN_MIXED;
      gen_classes[port]    = 8'hff;
      gen_dst_weight[port] = 50;
      mac[port].honor_xoff = 1'b1;
      sched[port].mode     = SCHED_EAGER;
      sched[port].classes  = 8'hff;
    end
    wait_cycles(2500);
    drain(4000, 1'b1);
    account("mixed");
    $display("mixed: %0d latency checks, longest %0d cycles", latency_checked, latency_max);
  endtask

  // registers

  task automatic expect_reset_values(string what);
    logic [31:0] value;
    reg_expect(REG_ID, 32'h44424d01, what);
    reg_read(REG_STATUS, value);
    if (value[31:1] != '0) begin
      fail($sformatf("%s: STATUS reads 0x%08h", what, value));
    end
    reg_expect(REG_LOSSLESS_MASK, 32'h0000000f, what);
    reg_expect(REG_LOSSLESS_LIMIT, 32'd384, what);
    reg_expect(REG_LOSSY_LIMIT, 32'd384, what);
    reg_expect(REG_SHARED_LIMIT, 32'd128, what);
    reg_expect(REG_XOFF_THRESH, 32'd40, what);
    reg_expect(REG_XON_THRESH, 32'd24, what);
    reg_expect(REG_TRIM_CTRL, 32'h00000171, what);
    reg_expect(REG_TRIM_TIMEOUT, 32'd1000, what);
    reg_expect(REG_LOSSLESS_OCC, 32'd0, what);
    reg_expect(REG_LOSSY_OCC, 32'd0, what);
    reg_expect(REG_SHARED_OCC, 32'd0, what);
    reg_expect(REG_DROP_COUNT, 32'd0, what);
    reg_expect(REG_TRIM_COUNT, 32'd0, what);
  endtask

  // an access that the slave must refuse
  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    int          response;
    logic [31:0] rdata;
    int          waits;
    @(negedge hclk);
    ahb_transfer(write, address, size, 32'hffffffff, response, rdata, waits);
    if (response != AHB_ERROR) begin
      fail($sformatf("%s: access (write %0d) to 0x%03h size %0d answered %0d, expected ERROR", what, write,
                     address, size, response));
    end
    // an illegal size or alignment is refused at once, without crossing
    if ((size != 3'd2 || address[1:0] != 2'b00) && waits != 0) begin
      fail($sformatf("%s: ERROR to 0x%03h size %0d after %0d wait states, expected none", what, address, size,
                     waits));
    end
  endtask

  task automatic run_regs();
    logic [11:0] rw_address[8];
    logic [31:0] rw_mask[8];
    logic [31:0] rw_default[8];
    logic [11:0] ro_address[8];
    logic [11:0] unmapped[24];
    int          response;
    int          waits;
    logic [31:0] rdata;
    tb_packet    pkt;

    rw_address = '{REG_LOSSLESS_MASK, REG_LOSSLESS_LIMIT, REG_LOSSY_LIMIT, REG_SHARED_LIMIT, REG_XOFF_THRESH,
                   REG_XON_THRESH, REG_TRIM_CTRL, REG_TRIM_TIMEOUT};
    rw_mask    = '{32'h000000ff, 32'h000007ff, 32'h000007ff, 32'h000007ff, 32'h000007ff, 32'h000007ff,
                   32'h00003f71, 32'h0000ffff};
    rw_default = '{32'h0000000f, 32'd384, 32'd384, 32'd128, 32'd40, 32'd24, 32'h00000171, 32'd1000};
    ro_address = '{REG_ID, REG_STATUS, REG_LOSSLESS_OCC, REG_LOSSY_OCC, REG_SHARED_OCC, REG_DROP_COUNT,
                   REG_NOCREDIT_COUNT, REG_TRIM_COUNT};
    // every address bit set on its own, and registers seen through each high bit
    unmapped   = '{12'h008, 12'h00c, 12'h028, 12'h02c, 12'h038, 12'h03c, 12'h04c, 12'h05c, 12'h060, 12'h080,
                   12'h100, 12'h200, 12'h400, 12'h800, 12'hffc, 12'h0fc, 12'h0b0, 12'h094, 12'h158, 12'h134,
                   12'h220, 12'h244, 12'h404, 12'h810};

    // reset values
    expect_reset_values("reset value");
    reg_expect(REG_STATUS, 32'h1, "STATUS once primed");
    reg_expect(REG_NOCREDIT_COUNT, 32'd0, "reset value");

    // read and write, reserved bits read as zero
    for (int index = 0; index < 8; index++) begin
      reg_write(rw_address[index], 32'hffffffff);
      reg_expect(rw_address[index], rw_mask[index], "all ones");
      reg_write(rw_address[index], 32'h5a5a5a5a);
      reg_expect(rw_address[index], 32'h5a5a5a5a & rw_mask[index], "pattern");
      reg_write(rw_address[index], 32'h0);
      reg_expect(rw_address[index], 32'h0, "zero");
      reg_write(rw_address[index], rw_default[index]);
    end
    expect_reset_values("restored");

    // distinct values in all writable registers at once, so that no two share storage
    for (int index = 0; index < 8; index++) begin
      reg_write(rw_address[index], (32'(index) * 32'h00000925 + 32'h00000113) & rw_mask[index]);
    end
    for (int index = 0; index < 8; index++) begin
      reg_expect(rw_address[index], (32'(index) * 32'h00000925 + 32'h00000113) & rw_mask[index], "distinct values");
    end
    for (int index = 0; index < 8; index++) begin
      reg_write(rw_address[index], rw_default[index]);
    end
    expect_reset_values("restored after distinct values");

    // writes to read-only registers are refused and change nothing
    for (int index = 0; index < 8; index++) begin
      expect_error(1'b1, ro_address[index], 3'd2, "read-only");
    end
    expect_reset_values("after writes to read-only registers");

    // refused accesses
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], 3'd2, "unmapped");
      expect_error(1'b1, unmapped[index], 3'd2, "unmapped");
    end
    expect_error(1'b1, REG_LOSSY_LIMIT, 3'd0, "byte");
    expect_error(1'b1, REG_LOSSY_LIMIT, 3'd1, "halfword");
    expect_error(1'b0, REG_LOSSY_LIMIT, 3'd0, "byte");
    expect_error(1'b0, REG_LOSSY_LIMIT, 3'd1, "halfword");
    expect_error(1'b1, REG_LOSSY_LIMIT + 12'd1, 3'd2, "misaligned");
    expect_error(1'b1, REG_LOSSY_LIMIT + 12'd2, 3'd2, "misaligned");
    expect_error(1'b0, REG_ID + 12'd3, 3'd2, "misaligned");
    expect_error(1'b1, REG_XOFF_THRESH, 3'd3, "doubleword");
    expect_reset_values("after refused accesses");

    // IDLE and BUSY transfers get a zero-wait OKAY and do nothing
    for (int trans = 0; trans < 2; trans++) begin
      @(negedge hclk);
      ahb_address(1'b1, REG_LOSSY_LIMIT, 3'd2, 2'(trans));
      @(negedge hclk);
      ahb_idle();
      ahb_data(REG_LOSSY_LIMIT, 32'd7, response, rdata, waits);
      if (response != AHB_OKAY || waits != 0) begin
        fail($sformatf("htrans %0d answered %0d after %0d wait states", trans, response, waits));
      end
    end
    reg_expect(REG_LOSSY_LIMIT, 32'd384, "after IDLE and BUSY");

    // pipelined: a read's address phase during the write's data phase returns the new value
    @(negedge hclk);
    ahb_address(1'b1, REG_LOSSY_LIMIT, 3'd2, 2'b10);
    @(negedge hclk);
    ahb_drive(1'b0, REG_LOSSY_LIMIT, 3'd2, 2'b10);
    ahb_data(REG_LOSSY_LIMIT, 32'd321, response, rdata, waits);
    if (response != AHB_OKAY) begin
      fail("pipelined write refused");
    end
    @(negedge hclk);
    ahb_idle();
    ahb_data(REG_LOSSY_LIMIT, 32'd0, response, rdata, waits);
    if (response != AHB_OKAY || rdata != 32'd321) begin
      fail($sformatf("pipelined read after write answered %0d with %0d, expected 321", response, rdata));
    end

    // write data is taken in the first cycle of the data phase
    hwdata_first_cycle_only = 1'b1;
    reg_write(REG_SHARED_LIMIT, 32'd99);
    hwdata_first_cycle_only = 1'b0;
    reg_expect(REG_SHARED_LIMIT, 32'd99, "write data changed after the first data-phase cycle");
    reg_write(REG_SHARED_LIMIT, 32'd128);

    // two pipelined writes
    @(negedge hclk);
    ahb_address(1'b1, REG_XOFF_THRESH, 3'd2, 2'b10);
    @(negedge hclk);
    ahb_drive(1'b1, REG_XON_THRESH, 3'd2, 2'b10);
    ahb_data(REG_XOFF_THRESH, 32'd50, response, rdata, waits);
    @(negedge hclk);
    ahb_idle();
    ahb_data(REG_XON_THRESH, 32'd30, response, rdata, waits);
    reg_expect(REG_XOFF_THRESH, 32'd50, "first of two pipelined writes");
    reg_expect(REG_XON_THRESH, 32'd30, "second of two pipelined writes");

    // an address phase held while another slave inserts wait states
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr  = 12'h400;
    @(negedge hclk);
    other_slave_busy = 1'b1;
    ahb_drive(1'b1, REG_LOSSY_LIMIT, 3'd2, 2'b10);
    for (int cycle = 0; cycle < 3; cycle++) begin
      @(negedge hclk);
      #(0.1);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("AHB slave answers while another slave holds the bus");
      end
    end
    other_slave_busy = 1'b0;
    #(0.1);
    @(negedge hclk);
    ahb_idle();
    ahb_data(REG_LOSSY_LIMIT, 32'd222, response, rdata, waits);
    reg_expect(REG_LOSSY_LIMIT, 32'd222, "write behind another slave's wait states");
    reg_write(REG_LOSSY_LIMIT, 32'd384);
    reg_write(REG_XOFF_THRESH, 32'd40);
    reg_write(REG_XON_THRESH, 32'd24);

    // occupancy registers follow the pools
    exact_begin();
    xoff_check = 1'b1;
    xoff_check_since = cyc;
    pkt = send_packet(0, 0, 0, 320);
    pkt = send_packet(1, 0, 2, 320);
    pkt = new_packet(0, 1, 4, 1'b1, 150, 1'b1);
    queue_packet(pkt);
    wait_sent(200);
    wait_cycles(60);
    if (sch_qstat_nonempty != 16'h1005) begin
      fail($sformatf("queue status %h, expected 1005", sch_qstat_nonempty));
    end
    reg_expect(REG_LOSSLESS_OCC, 32'd10, "LOSSLESS_OCC");
    reg_expect(REG_LOSSY_OCC, 32'd3, "LOSSY_OCC");
    reg_expect(REG_SHARED_OCC, 32'd0, "SHARED_OCC");
    reg_write(REG_LOSSLESS_LIMIT, 32'd4);
    reg_write(REG_LOSSY_LIMIT, 32'd1);
    reg_expect(REG_SHARED_OCC, 32'd8, "SHARED_OCC over both limits");
    reg_write(REG_LOSSLESS_LIMIT, 32'd384);
    reg_write(REG_LOSSY_LIMIT, 32'd384);
    drain(600, 1'b1);
    account("regs");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
  endtask

  // lossless classes

  task automatic run_lossless();
    tb_packet pkt;
    int       waited;
    xoff_check       = 1'b1;
    xoff_check_since = cyc;
    mac[0].honor_xoff = 1'b1;
    mac[1].honor_xoff = 1'b1;

    // both ingress ports into one queue: only the port over its threshold is paused
    for (int index = 0; index < 12; index++) begin
      pkt = send_packet(0, 1, 2, 320);
    end
    for (int index = 0; index < 6; index++) begin
      pkt = send_packet(1, 1, 2, 320);
    end
    wait_cycles(200);
    if (!pfc_xoff0[2] || pfc_xoff1[2]) begin
      fail($sformatf("XOFF for class 2: port 0 %0d, port 1 %0d, expected 1 and 0", pfc_xoff0[2], pfc_xoff1[2]));
    end
    if (mac[0].fifo.size() == 0) begin
      fail("ingress 0 kept sending class 2 through its XOFF");
    end
    sched[1].mode    = SCHED_EAGER;
    sched[1].classes = 8'h04;
    waited = 0;
    while (pfc_xoff0[2] && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (pfc_xoff0[2]) begin
      fail("XOFF for port 0 class 2 never fell while its queue drained");
    end
    drain(1000, 1'b1);
    account("one queue from both ports");

    // the pool condition pauses every lossless class that holds cells
    reg_write(REG_LOSSLESS_LIMIT, 32'd100);
    reg_write(REG_SHARED_LIMIT, 32'd28);
    reg_write(REG_XOFF_THRESH, 32'd60);
    reg_write(REG_XON_THRESH, 32'd30);
    sched[0].mode = SCHED_IDLE;
    sched[1].mode = SCHED_IDLE;
    for (int index = 0; index < 6; index++) begin
      for (int cls = 0; cls < 4; cls++) begin
        pkt = send_packet(0, cls % 2, cls, 256);
        pkt = send_packet(1, 1 - cls % 2, cls, 256);
      end
    end
    wait_cycles(250);
    if (pfc_xoff0[3:0] != 4'hf || pfc_xoff1[3:0] != 4'hf) begin
      fail($sformatf("pool XOFF %h %h, expected every lossless class paused", pfc_xoff1, pfc_xoff0));
    end
    reg_expect(REG_LOSSLESS_OCC, 32'(lossless_in - lossless_out), "LOSSLESS_OCC while paused");
    $display("lossless: %0d lossless cells held while the pool is paused", lossless_in - lossless_out);
    drain(1500, 1'b1);
    account("pool XOFF");
    reg_write(REG_LOSSLESS_LIMIT, 32'd384);
    reg_write(REG_SHARED_LIMIT, 32'd128);
    reg_write(REG_XOFF_THRESH, 32'd40);
    reg_write(REG_XON_THRESH, 32'd24);

    // headroom: the MACs react late, and every lossless cell still goes in
    sched[0].mode = SCHED_IDLE;
    sched[1].mode = SCHED_IDLE;
    mac[0].honor_xoff = 1'b0;
    mac[1].honor_xoff = 1'b0;
    for (int index = 0; index < 10; index++) begin
      pkt = send_packet(0, 0, 1, 512);
      pkt = send_packet(1, 0, 1, 512);
    end
    wait_sent(600);
    wait_cycles(40);
    reg_expect(REG_LOSSLESS_OCC, 32'd160, "LOSSLESS_OCC with late MACs");
    drain(1500, 1'b1);
    account("headroom");
  endtask

  // lossy classes

  function automatic int exact_drops();
    int total;
    total = 0;
    foreach (all_packets[index]) begin
      if (!all_packets[index].void_packet && !all_packets[index].lossless
          && all_packets[index].exact == ADMIT_NO) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic check_pools(string what);
    if (!adm.valid) begin
      $display("%s: admission model left exact, pools not compared", what);
      return;
    end
    reg_expect(REG_LOSSLESS_OCC, 32'(adm.lossless_occ), {what, ": LOSSLESS_OCC"});
    reg_expect(REG_LOSSY_OCC, 32'(adm.lossy_occ), {what, ": LOSSY_OCC"});
    reg_expect(REG_SHARED_OCC, 32'(adm.shared_occ(adm.lossless_occ, adm.lossy_occ)), {what, ": SHARED_OCC"});
    reg_expect(REG_DROP_COUNT, 32'(drops_expected + exact_drops()), {what, ": DROP_COUNT"});
    if (adm.lossless_occ + adm.lossy_occ > adm.lossless_limit + adm.lossy_limit + adm.shared_limit
        && adm.lossy_occ > adm.lossy_limit) begin
      fail($sformatf("%s: the model itself let lossy cells into the headroom", what));
    end
  endtask

  task automatic run_lossy();
    tb_packet pkt;
    xoff_check        = 1'b1;
    xoff_check_since  = cyc;
    mac[0].honor_xoff = 1'b1;
    mac[1].honor_xoff = 1'b1;

    // jumbo reservations with lossless cells over their own pool
    reg_write(REG_LOSSLESS_LIMIT, 32'd100);
    exact_begin();
    for (int index = 0; index < 10; index++) begin
      pkt = send_packet(0, index % 2, index % 4, 576);
      pkt = send_packet(1, 1 - index % 2, index % 4, 384);
    end
    wait_sent(400);
    for (int index = 0; index < 4; index++) begin
      pkt = new_packet(0, 0, 4, 1'b1, 9216, 1'b1);
      queue_packet(pkt);
      pkt = new_packet(1, 1, 5, 1'b1, 3000, 1'b0);
      queue_packet(pkt);
    end
    // a length that understates the packet: cells past the reservation are charged one by one
    pkt = new_packet(0, 1, 6, 1'b0, 320, 1'b1);
    pkt.pkt_len = 100;
    queue_packet(pkt);
    for (int index = 0; index < 20; index++) begin
      pkt = new_packet(index % 2, index % 2, 7, 1'b1, 128, 1'b1);
      queue_packet(pkt);
    end
    wait_sent(2000);
    wait_cycles(60);
    check_pools("jumbo lossy packets");
    drain(2500, 1'b1);
    account("jumbo lossy packets");
    reg_write(REG_LOSSLESS_LIMIT, 32'd384);

    // single cells up to the shared limit exactly, and a lossless packet beyond it
    exact_begin();
    for (int index = 0; index < 270; index++) begin
      pkt = new_packet(0, index % 2, 4 + index % 4, 1'b0, 64, 1'b1);
      queue_packet(pkt);
      pkt = new_packet(1, 1 - index % 2, 4 + index % 4, 1'b0, 64, 1'b1);
      queue_packet(pkt);
    end
    pkt = send_packet(0, 0, 0, 640);
    wait_sent(1500);
    wait_cycles(60);
    check_pools("single cells to the limit");
    drain(2500, 1'b1);
    account("single cells to the limit");
  endtask

  // trimming

  task automatic pause_set(int port, int cls, bit value);
    pause_drive[port][cls] = value;
  endtask

  task automatic wait_status(int qid, bit value, int limit);
    int waited;
    waited = 0;
    while (sch_qstat_nonempty[qid] != value && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (sch_qstat_nonempty[qid] != value) begin
      fail($sformatf("queue %0d status not %0d after %0d cycles", qid, value, limit));
    end
  endtask

  // directed requests for one queue until it answers empty
  task automatic empty_queue(int port, int cls);
    bit       empty;
    tb_packet pkt;
    for (int attempt = 0; attempt < 200; attempt++) begin
      directed_request(port, cls, empty, pkt);
      if (empty) begin
        return;
      end
    end
    fail($sformatf("egress %0d queue %0d never answered empty", port, cls));
  endtask

  // every request of both schedulers answered and every packet gone
  task automatic wait_answered(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (sched[0].directed.size() > 0 || sched[0].request_valid || sched[0].open_count() > 0
                              || sched[1].directed.size() > 0 || sched[1].request_valid
                              || sched[1].open_count() > 0 || egress_packet[0] != null
                              || egress_packet[1] != null)) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("requests still open after %0d cycles", limit));
    end
  endtask

  // cycles until every listed queue is empty, or -1 past the limit
  task automatic wait_status_clear(logic [15:0] queues, int limit, output int waited);
    waited = 0;
    while ((sch_qstat_nonempty & queues) != '0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if ((sch_qstat_nonempty & queues) != '0) begin
      waited = -1;
    end
  endtask

  // A pause that falls before the timeout clears the timer, so a pause that keeps dropping for a
  // cycle never trims, whatever its rhythm.
  task automatic trim_pause_flicker(int timeout);
    tb_packet pkt;
    int       trims_before;
    reg_write(REG_TRIM_TIMEOUT, 32'(timeout));
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 7; cls++) begin
        pkt = new_packet((port + cls) % 2, port, cls, 1'b1, 64 + 64 * ((port + cls) % 2), 1'b1);
        queue_packet(pkt);
      end
    end
    wait_sent(300);
    wait_cycles(40);
    trims_before = trims_seen;
    for (int port = 0; port < 2; port++) begin
      sched[port].mode    = SCHED_EAGER;
      sched[port].classes = 8'h80;
    end
    for (int period = 2; period <= 5; period++) begin
      for (int cycle = 0; cycle < 60; cycle++) begin
        pause_drive[0] = (cycle % period == period - 1) ? 8'h00 : 8'h7f;
        pause_drive[1] = (cycle % period == 0) ? 8'h00 : 8'h7f;
        wait_cycles(1);
      end
    end
    pause_drive[0] = '0;
    pause_drive[1] = '0;
    wait_cycles(40);
    if (sch_qstat_nonempty != 16'h7f7f || trims_seen != trims_before) begin
      fail($sformatf("a pause that kept dropping trimmed: status %h, %0d packets trimmed", sch_qstat_nonempty,
                     trims_seen - trims_before));
    end
    drain(600, 1'b1);
    account($sformatf("flickering pause, timeout %0d", timeout));
  endtask

  // One packet in each of the fourteen lossless queues, all paused in one cycle. The timer check
  // in every cycle catches a queue trimmed before its timeout.
  task automatic trim_every_queue(int timeout);
    tb_packet pkt;
    int       waited;
    int       trims_before;
    reg_write(REG_TRIM_TIMEOUT, 32'(timeout));
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 7; cls++) begin
        pkt = new_packet((port + cls) % 2, port, cls, 1'b1, 84 + 64 * ((port + cls) % 3), 1'b1);
        pkt.scramble_header();
        queue_packet(pkt);
      end
    end
    wait_sent(300);
    wait_cycles(40);
    if (sch_qstat_nonempty != 16'h7f7f) begin
      fail($sformatf("queue status %h with a packet in every lossless queue", sch_qstat_nonempty));
    end
    trims_before = trims_seen;
    for (int port = 0; port < 2; port++) begin
      sched[port].mode    = SCHED_EAGER;
      sched[port].classes = 8'h80;
      pause_drive[port]   = 8'h7f;
    end
    wait_status_clear(16'h7f7f, timeout + 300, waited);
    if (waited < 0) begin
      fail($sformatf("lossless queues %h still hold packets %0d cycles into a pause with timeout %0d",
                     sch_qstat_nonempty & 16'h7f7f, timeout + 300, timeout));
    end
    pause_drive[0] = '0;
    pause_drive[1] = '0;
    drain(800, 1'b1);
    if (trims_seen - trims_before != 14) begin
      fail($sformatf("%0d of 14 paused queues trimmed with timeout %0d", trims_seen - trims_before, timeout));
    end
    account($sformatf("every lossless queue trimmed, timeout %0d", timeout));
  endtask

  // A lone paused queue is trimmed once its timer reaches the timeout, and with nothing else
  // to do the trim unit takes it at once. The bench allows TRIM_LATE cycles from the timeout to
  // the fall of the queue's status, which the specification does not bound.
  localparam int TRIM_LATE = 12;

  task automatic trim_on_time(int port, int cls, int timeout);
    tb_packet pkt;
    int       waited;
    int       taken;
    reg_write(REG_TRIM_TIMEOUT, 32'(timeout));
    pkt = new_packet(1 - port, port, cls, 1'b1, 100, 1'b1);
    pkt.scramble_header();
    queue_packet(pkt);
    wait_sent(100);
    wait_cycles(40);
    sched[port].mode    = SCHED_EAGER;
    sched[port].classes = 8'h80;
    pause_set(port, cls, 1'b1);
    wait_status_clear(16'(1) << (8 * port + cls), timeout + 100, waited);
    taken = cyc - pause_rise_cycle[port][cls];
    $display("trim: queue %0d of egress %0d with timeout %0d emptied %0d cycles into its pause", cls, port,
             timeout, taken);
    if (waited < 0 || taken > timeout + TRIM_LATE) begin
      fail($sformatf("queue %0d of egress %0d, timeout %0d: not trimmed within %0d cycles of its pause", cls,
                     port, timeout, timeout + TRIM_LATE));
    end
    pause_set(port, cls, 1'b0);
    drain(400, 1'b1);
    account($sformatf("trim on time, timeout %0d", timeout));
  endtask

  // Trim takes a queue only in a cycle in which the engine of its port asks for no pop, so an
  // engine that takes a request every second cycle still leaves it every other cycle. Both
  // phases of the pause against the request stream are tried.
  task automatic trim_beside_engine(int port, int phase);
    tb_packet pkt;
    int       start;
    int       waited;
    reg_write(REG_TRIM_TIMEOUT, 32'd10);
    for (int index = 0; index < 64; index++) begin
      pkt = new_packet(index % 2, port, 5, 1'b0, 64, 1'b1);
      queue_packet(pkt);
    end
    for (int index = 0; index < 4; index++) begin
      pkt = new_packet(index % 2, port, 1, 1'b1, 64 + 50 * index, 1'b1);
      queue_packet(pkt);
    end
    // appends to one queue are taken one a cycle, and each port's in arrival order
    wait_sent(300);
    wait_status(8 * port + 1, 1'b1, 200);
    wait_cycles(10);
    sched[port].mode = SCHED_DIRECTED;
    for (int index = 0; index < 64; index++) begin
      sched[port].directed.push_back(5);
    end
    wait_cycles(6 + phase);
    pause_set(port, 1, 1'b1);
    wait_cycles(1);
    start = cyc;
    wait_status_clear(16'(1) << (8 * port + 1), 80, waited);
    if (waited < 0) begin
      fail($sformatf("egress %0d: paused queue 1 not trimmed in %0d cycles while the engine took requests",
                     port, cyc - start));
    end
    if (sched[port].directed.size() == 0) begin
      fail($sformatf("egress %0d: the request stream ended before the trims", port));
    end
    pause_set(port, 1, 1'b0);
    wait_answered(400);
    drain(600, 1'b1);
    account($sformatf("trim beside a busy engine, egress %0d phase %0d", port, phase));
  endtask

  // Trimmed IPv4 packets of both egress ports, so from all four banks, with random TOS, total
  // length and checksum, sent out under each of the 64 trim codepoints. Packets held in every
  // other queue meanwhile must not be touched by the trim unit.
  task automatic trim_rewrite_sweep();
    tb_packet pkt;
    int       waited;
    int       trims_before;
    reg_write(REG_TRIM_TIMEOUT, 32'd0);
    reg_write(REG_TRIM_CTRL, 32'h00002e71);
    mac[0].honor_xoff = 1'b1;
    mac[1].honor_xoff = 1'b1;
    sched[0].mode = SCHED_IDLE;
    sched[1].mode = SCHED_IDLE;
    pause_set(0, 1, 1'b1);
    pause_set(1, 2, 1'b1);
    for (int index = 0; index < 128; index++) begin
      for (int port = 0; port < 2; port++) begin
        pkt = new_packet((index + port) % 2, port, port == 0 ? 1 : 2, 1'b1, 64 + $urandom % 150, 1'b1);
        pkt.scramble_header();
        queue_packet(pkt);
      end
      // packets in every other queue, which stay there until the end
      if (index % 32 == 3) begin
        for (int port = 0; port < 2; port++) begin
          for (int cls = 0; cls < 7; cls++) begin
            if (cls != (port == 0 ? 1 : 2)) begin
              pkt = new_packet((index + cls) % 2, port, cls, 1'b1, 64 + 40 * (cls % 3), 1'b1);
              queue_packet(pkt);
            end
          end
        end
      end
    end
    wait_sent(3000);
    wait_status_clear(16'h0402, 600, waited);
    if (waited < 0) begin
      fail("paused queues with timeout 0 not emptied by trim");
    end
    pause_set(0, 1, 1'b0);
    pause_set(1, 2, 1'b0);
    wait_cycles(20);
    trims_before = trims_seen;
    for (int dscp = 0; dscp < 64; dscp++) begin
      reg_write(REG_TRIM_CTRL, 32'h00000071 | (32'(dscp) << 8));
      for (int port = 0; port < 2; port++) begin
        sched[port].mode = SCHED_DIRECTED;
        sched[port].directed.push_back(7);
        sched[port].directed.push_back(7);
      end
      wait_answered(200);
    end
    if (trims_seen - trims_before != 256) begin
      fail($sformatf("%0d trimmed packets left under the 64 codepoints, expected 256", trims_seen - trims_before));
    end
    reg_write(REG_TRIM_CTRL, 32'h00002e71);
    drain(1500, 1'b1);
    account("trim codepoints in every bank");
  endtask

  task automatic run_trim();
    tb_packet pkt;
    bit       empty;
    int       start;
    int       got_packet;
    int       got_empty;
    int       trims_before;
    trim_run = 1'b1;
    reg_write(REG_TRIM_TIMEOUT, 32'd30);
    reg_write(REG_TRIM_CTRL, 32'h00002e71);

    // trim at the timeout, IPv4 and other packets of several lengths
    pkt = new_packet(0, 0, 1, 1'b1, 64, 1'b1);
    queue_packet(pkt);
    pkt = new_packet(1, 0, 1, 1'b1, 190, 1'b1);
    queue_packet(pkt);
    pkt = new_packet(0, 0, 1, 1'b0, 380, 1'b1);
    queue_packet(pkt);
    pkt = new_packet(1, 0, 1, 1'b1, 620, 1'b1);
    queue_packet(pkt);
    pkt = new_packet(0, 0, 1, 1'b1, 1500, 1'b1);
    queue_packet(pkt);
    wait_sent(300);
    wait_cycles(60);
    sched[0].mode    = SCHED_EAGER;
    sched[0].classes = 8'h80;
    pause_set(0, 1, 1'b1);
    wait_status(1, 1'b0, 30 + 400);
    wait_cycles(60);
    pause_set(0, 1, 1'b0);
    if (trims_seen != 5) begin
      fail($sformatf("%0d packets trimmed from a paused queue, expected all 5", trims_seen));
    end
    reg_expect(REG_TRIM_COUNT, 32'd5, "TRIM_COUNT");
    drain(800, 1'b1);
    account("trim at the timeout");

    // disabled trimming leaves a paused queue alone
    reg_write(REG_TRIM_CTRL, 32'h00002e70);
    sched[1].mode = SCHED_IDLE;
    pkt = send_packet(1, 1, 0, 300);
    wait_sent(100);
    wait_cycles(40);
    pause_set(1, 0, 1'b1);
    wait_cycles(150);
    if (!sch_qstat_nonempty[8]) begin
      fail("a packet was trimmed with trimming disabled");
    end
    pause_set(1, 0, 1'b0);
    reg_write(REG_TRIM_CTRL, 32'h00002e71);
    drain(400, 1'b1);
    account("trim disabled");

    // the pause ends in the middle of a trim with a request waiting for the same queue
    trims_before = trims_seen;
    for (int index = 0; index < 3; index++) begin
      pkt = new_packet(index % 2, 0, 2, 1'b1, 1280, 1'b1);
      queue_packet(pkt);
    end
    wait_sent(300);
    wait_cycles(60);
    sched[0].mode = SCHED_DIRECTED;
    sched[1].mode = SCHED_IDLE;
    pause_set(0, 2, 1'b1);
    start = cyc;
    while (cyc < start + 30 + 6) begin
      wait_cycles(1);
    end
    pause_set(0, 2, 1'b0);
    sched[0].directed.push_back(2);
    wait_cycles(80);
    empty_queue(0, 2);
    empty_queue(0, 7);
    $display("trim: pause ended mid-trim, %0d of 3 packets trimmed", trims_seen - trims_before);
    if (trims_seen - trims_before > 2) begin
      fail("more packets trimmed than were popped before the pause ended");
    end
    drain(600, 1'b1);
    account("pause ends during a trim");

    // a request for a queue that the trim unit is emptying, in each cycle around the timeout
    got_packet = 0;
    got_empty  = 0;
    for (int offset = -3; offset <= 8; offset++) begin
      pkt = new_packet(0, 0, 3, 1'b1, 100, 1'b1);
      queue_packet(pkt);
      wait_sent(50);
      wait_cycles(50);
      sched[0].mode = SCHED_DIRECTED;
      pause_set(0, 3, 1'b1);
      start = cyc;
      while (cyc < start + 30 + offset) begin
        wait_cycles(1);
      end
      directed_request(0, 3, empty, pkt);
      wait_cycles(30);
      pause_set(0, 3, 1'b0);
      if (empty) begin
        got_empty++;
      end else begin
        got_packet++;
      end
      empty_queue(0, 7);
      empty_queue(0, 3);
    end
    $display("trim: requests around the timeout got %0d packets and %0d empty answers", got_packet, got_empty);
    if (got_packet == 0 || got_empty == 0) begin
      fail("the requests around the timeout did not straddle the trim");
    end
    drain(600, 1'b1);
    account("requests around the timeout");

    // timeouts on every lossless queue, then on lone queues
    reg_write(REG_LOSSLESS_MASK, 32'h0000007f);
    trim_every_queue(25);
    trim_every_queue(0);
    trim_pause_flicker(25);
    reg_write(REG_LOSSLESS_MASK, 32'h0000000f);
    trim_on_time(0, 3, 0);
    trim_on_time(1, 0, 1);
    trim_on_time(0, 2, 2);
    trim_on_time(1, 3, 40);

    // trim while the engine of the same port is busy
    for (int port = 0; port < 2; port++) begin
      trim_beside_engine(port, 0);
      trim_beside_engine(port, 1);
    end

    trim_rewrite_sweep();
  endtask

  // queues

  task automatic run_queue();
    bit       empty;
    tb_packet pkt;
    int       start;
    int       finish;
    int       left;

    // every queue answers empty
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        directed_request(port, cls, empty, pkt);
        if (!empty) begin
          fail($sformatf("empty queue %0d of egress %0d answered with a packet", cls, port));
        end
      end
    end

    // latency of one packet per queue with nothing else in flight
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        pkt = send_packet(cls % 2, port, cls, 64 + 64 * (cls % 3));
      end
    end
    wait_sent(200);
    wait_cycles(60);
    if (sch_qstat_nonempty != 16'hffff) begin
      fail($sformatf("queue status %h with one packet in every queue", sch_qstat_nonempty));
    end
    start = latency_checked;
    for (int port = 0; port < 2; port++) begin
      for (int cls = 0; cls < 8; cls++) begin
        directed_request(port, cls, empty, pkt);
        if (empty) begin
          fail($sformatf("queue %0d of egress %0d answered empty while holding a packet", cls, port));
        end
      end
    end
    if (latency_checked - start != 16) begin
      fail($sformatf("only %0d of 16 requests were timed", latency_checked - start));
    end
    $display("queue: dequeue latency at most %0d cycles", latency_max);
    drain(300, 1'b1);
    account("one packet per queue");

    // back-to-back packets into queues that are being drained
    sched[0].mode = SCHED_DIRECTED;
    sched[1].mode = SCHED_DIRECTED;
    for (int cycle = 0; cycle < 700; cycle++) begin
      wait_cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (mac[port].fifo.size() < 1 && cycle % 4 != 0) begin
          pkt = send_packet(port, port, port == 0 ? 3 : 5, 64 + ($urandom % 2) * 60);
        end
      end
      if (sched[0].directed.size() == 0) begin
        sched[0].directed.push_back(3);
      end
      if (sched[1].directed.size() == 0) begin
        sched[1].directed.push_back(5);
      end
    end
    wait_sent(200);
    wait_cycles(40);
    empty_queue(0, 3);
    empty_queue(1, 5);
    drain(600, 1'b1);
    account("back-to-back into a draining queue");

    // one queue can give a packet every second cycle
    for (int index = 0; index < 24; index++) begin
      pkt = send_packet(index % 2, 1, 4, 64);
    end
    wait_sent(200);
    wait_cycles(60);
    sched[1].mode = SCHED_DIRECTED;
    for (int index = 0; index < 24; index++) begin
      sched[1].directed.push_back(4);
    end
    start = cyc;
    left  = 1;
    while (left > 0 && cyc < start + 400) begin
      wait_cycles(1);
      left = 0;
      foreach (all_packets[index]) begin
        if (!all_packets[index].void_packet && all_packets[index].dst == 1 && all_packets[index].cls == 4
            && all_packets[index].state != PKT_DELIVERED) begin
          left++;
        end
      end
    end
    finish = cyc;
    $display("queue: 24 packets from one queue in %0d cycles", finish - start);
    if (finish - start > 2 * 24 + 16) begin
      fail($sformatf("24 packets of one queue took %0d cycles, more than two a packet", finish - start));
    end
    drain(300, 1'b1);
    account("one queue at full rate");

    queue_append_sweep();
    queue_meetings();
    queue_shared_refills(0, 0, 5, 5, 3);
    queue_shared_refills(1, 5, 6, 4, 3);
    queue_shared_refills(1, 5, 6, 4, 5);
  endtask

  // Requests for one class on both egress ports until each is answered empty. A queue may hold a
  // packet for every cell of the buffer, so the flush asks once more than that before it fails.
  localparam int FLUSH_REQUESTS = NUM_BANKS * (1 << INDEX_BITS) + 1;

  task automatic flush_class(int cls);
    bit done[2];
    int empties_before[2];
    done[0] = 1'b0;
    done[1] = 1'b0;
    for (int attempt = 0; attempt < FLUSH_REQUESTS && !(done[0] && done[1]); attempt++) begin
      for (int port = 0; port < 2; port++) begin
        if (!done[port]) begin
          empties_before[port] = sched[port].empties;
          sched[port].mode = SCHED_DIRECTED;
          sched[port].directed.push_back(cls);
        end
      end
      wait_answered(200);
      for (int port = 0; port < 2; port++) begin
        if (sched[port].empties > empties_before[port]) begin
          done[port] = 1'b1;
        end
      end
    end
    if (!(done[0] && done[1])) begin
      fail($sformatf("queues of class %0d never answered empty", cls));
    end
  endtask

  // Both ingress ports send single cells to the queues of one class, both to the same queue in
  // the same cycle, while both engines ask for that class at their full rate. Lossless classes
  // are paused with timeout 0, so trim pops in the cycles between the engine's pops, and the trim
  // class gets trim appends besides. The queues stay a few packets long.
  task automatic queue_stream(int cls);
    tb_packet pkt;
    int       pause_class;
    int       waited;
    pause_class = (cls == 7) ? 1 : cls;
    for (int port = 0; port < 2; port++) begin
      mac[port].honor_xoff = 1'b0;
      sched[port].mode     = SCHED_DIRECTED;
      pause_set(port, pause_class, 1'b1);
    end
    // two cycles to one egress port and two to the other, in four cycles of nine, which the
    // pops can just keep up with
    for (int cycle = 0; cycle < 160; cycle++) begin
      for (int port = 0; port < 2; port++) begin
        if (cycle % 9 < 4) begin
          pkt = new_packet(port, (cycle / 2) % 2, (cls == 7 && cycle % 18 == 1) ? pause_class : cls, 1'b1,
                           64, 1'b1);
          queue_packet(pkt);
        end
        if (sched[port].directed.size() < 2 && cycle < 150) begin
          sched[port].directed.push_back(cls);
        end
      end
      wait_cycles(1);
    end
    wait_answered(400);
    wait_status_clear(16'h0101 << pause_class, 200, waited);
    if (waited < 0) begin
      fail($sformatf("paused queues of class %0d with timeout 0 not trimmed", pause_class));
    end
    pause_set(0, pause_class, 1'b0);
    pause_set(1, pause_class, 1'b0);
    wait_cycles(24);
    flush_class(cls);
    flush_class(7);
    if ((sch_qstat_nonempty & ((16'h0101 << cls) | (16'h0101 << pause_class) | 16'h8080)) != '0) begin
      fail($sformatf("queue status %h after streams into class %0d", sch_qstat_nonempty, cls));
    end
  endtask

  // Lossless classes 0 to 6 with trim at timeout 0, for the queue steps that let trim pop
  task automatic trim_queues_begin();
    trim_run = 1'b1;
    reg_write(REG_LOSSLESS_MASK, 32'h0000007f);
    reg_write(REG_TRIM_TIMEOUT, 32'd0);
    reg_write(REG_TRIM_CTRL, 32'h00002e71);
  endtask

  task automatic trim_queues_end(int limit, string what);
    reg_write(REG_LOSSLESS_MASK, 32'h0000000f);
    trim_run = 1'b0;
    drain(limit, 1'b1);
    account(what);
  endtask

  // Appends from both ingress ports to a queue of one to four packets that both engines drain
  // at their full rate, swept over the cycle of the appends. One step is the case of a queue of
  // A, B and C in which A and B are popped and D is appended in the cycle that C's refilled
  // descriptor lands. Lossless classes are also paused with timeout 0, so trim pops the queue in
  // the cycles between the engine's pops, and the trim class gets trim appends besides.
  localparam int SWEEP_FIRST = -4;
  localparam int SWEEP_LAST  = 8;
  localparam int TRIM_LEAD   = 2;

  task automatic queue_append_sweep();
    tb_packet pkt;
    int       base;
    int       arrive;
    int       pause_at;
    int       pause_class;
    int       waited;
    int       requests;
    trim_queues_begin();
    for (int cls = 0; cls < 8; cls++) begin
      queue_stream(cls);
    end
    for (int cls = 0; cls < 8; cls++) begin
      pause_class = (cls == 7) ? 1 : cls;
      for (int length = 1; length <= 4; length++) begin
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += (length < 3) ? 2 : 1) begin
          if (verbose) begin
            $display("%0d: append sweep, class %0d, %0d packets, offset %0d", cyc, cls, length, offset);
          end
          for (int index = 0; index < length; index++) begin
            for (int port = 0; port < 2; port++) begin
              pkt = new_packet((index + port) % 2, port, cls, 1'b1, 64, 1'b1);
              queue_packet(pkt);
            end
          end
          if (cls == 7) begin
            for (int port = 0; port < 2; port++) begin
              pkt = new_packet(port, port, pause_class, 1'b1, 64, 1'b1);
              queue_packet(pkt);
            end
          end
          wait_sent(100);
          wait_cycles(14 + 2 * length);

          // D and E from both ingress ports to egress 0's queue, F and G a cycle later to egress 1's
          base     = cyc + 12;
          arrive   = base + offset;
          // the trim class gets its trim appends beside D and E, and the other classes are
          // paused one to four cycles ahead of the engine's first request
          pause_at = (cls == 7) ? arrive - TRIM_LEAD : base - 1 - (offset + 4) % 4;
          requests = length + 2 + ((cls == 7) ? 1 : 0);
          for (int port = 0; port < 2; port++) begin
            mac[port].hold_until = arrive - 1;
            pkt = new_packet(port, 0, cls, 1'b1, 64, 1'b1);
            queue_packet(pkt);
            pkt = new_packet(port, 1, cls, 1'b1, 64, 1'b1);
            queue_packet(pkt);
          end
          while (cyc + 1 <= base || cyc + 1 <= pause_at) begin
            if (cyc + 1 == base) begin
              for (int port = 0; port < 2; port++) begin
                sched[port].mode = SCHED_DIRECTED;
                for (int index = 0; index < requests; index++) begin
                  sched[port].directed.push_back(cls);
                end
              end
            end
            if (cyc + 1 == pause_at) begin
              pause_set(0, pause_class, 1'b1);
              pause_set(1, pause_class, 1'b1);
            end
            wait_cycles(1);
          end
          wait_answered(400);
          wait_status_clear(16'h0101 << pause_class, 100, waited);
          if (waited < 0) begin
            fail($sformatf("paused queues of class %0d with timeout 0 not trimmed (offset %0d)", pause_class,
                           offset));
          end
          pause_set(0, pause_class, 1'b0);
          pause_set(1, pause_class, 1'b0);
          wait_cycles(24);
          flush_class(cls);
          if (cls != 7) begin
            flush_class(7);
          end
          if (sch_qstat_nonempty != '0) begin
            fail($sformatf("queue status %h after a step of the append sweep (class %0d, %0d packets, offset %0d)",
                           sch_qstat_nonempty, cls, length, offset));
          end
        end
      end
    end
    trim_queues_end(600, "appends swept against full-rate pops");
  endtask

  // A queue of A, B and C is paused with timeout 0, so trim pops A as soon as it can, and the
  // engine asks for the queue so that B is popped in the next cycle, while the descriptor of C is
  // still on its way. D is appended in that same cycle, so the tail that gets D's address is the
  // one being fetched. The cycles come from two measurements at the status pins of an empty queue:
  // from a cell at the ingress pins to its queue's status, and from the pause to trim emptying a
  // queue of one. Three request and three append cycles around the computed ones take up the
  // cycles that the pins do not show, and trim or the engine may take either of the first two
  // pops.
  localparam int MEET_LEAD = 12;

  task automatic queue_pop_meets_append(int port, int cls);
    tb_packet pkt;
    int       qid;
    int       waited;
    int       to_status;
    int       to_trim;
    int       pause_at;
    int       request_at;
    int       append_at;
    qid = port * 8 + cls;

    // a cell from the ingress pins to the status of its empty queue
    mac[0].hold_until = cyc + 2;
    pkt = new_packet(0, port, cls, 1'b1, 64, 1'b1);
    queue_packet(pkt);
    wait_status(qid, 1'b1, 100);
    to_status = cyc - pkt.sop_cycle;

    // the pause to trim emptying that queue of one
    pause_set(port, cls, 1'b1);
    wait_cycles(1);
    waited = 1;
    while (sch_qstat_nonempty[qid] && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    to_trim = cyc - pause_rise_cycle[port][cls];
    if (sch_qstat_nonempty[qid]) begin
      fail($sformatf("paused queue %0d with timeout 0 not trimmed", qid));
    end
    pause_set(port, cls, 1'b0);
    wait_cycles(24);
    flush_class(7);

    for (int request_shift = -1; request_shift <= 1; request_shift++) begin
      for (int append_shift = 0; append_shift <= 2; append_shift++) begin
        for (int index = 0; index < 3; index++) begin
          pkt = new_packet(index % 2, port, cls, 1'b1, 64, 1'b1);
          queue_packet(pkt);
        end
        wait_sent(100);
        wait_cycles(12);

        // D's status would rise one cycle after the fall that the pause gives a queue of one
        pause_at   = cyc + MEET_LEAD;
        request_at = pause_at + to_trim - 1 + request_shift;
        append_at  = pause_at + to_trim + append_shift - to_status;
        if (append_at <= cyc + 1) begin
          fail($sformatf("queue %0d: D would have to leave the MAC %0d cycles ago", qid, cyc + 1 - append_at));
        end
        mac[1].hold_until = append_at - 1;
        pkt = new_packet(1, port, cls, 1'b1, 64, 1'b1);
        queue_packet(pkt);
        sched[port].mode = SCHED_DIRECTED;
        while (cyc + 1 <= request_at + 4) begin
          if (cyc + 1 == pause_at) begin
            pause_set(port, cls, 1'b1);
          end
          if (cyc + 1 == request_at) begin
            sched[port].directed.push_back(cls);
          end
          wait_cycles(1);
        end
        pause_set(port, cls, 1'b0);
        wait_answered(200);
        wait_cycles(16);
        flush_class(cls);
        flush_class(7);
        if (sch_qstat_nonempty != '0) begin
          fail($sformatf("queue status %h after a pop met an append (queue %0d, request %0d, append %0d)",
                         sch_qstat_nonempty, qid, request_shift, append_shift));
        end
      end
    end
  endtask

  // every lossless class of both egress ports, with the trim class kept apart
  task automatic queue_meetings();
    trim_queues_begin();
    for (int port = 0; port < 2; port++) begin
      mac[port].honor_xoff = 1'b0;
      for (int cls = 0; cls < 7; cls++) begin
        queue_pop_meets_append(port, cls);
      end
    end
    trim_queues_end(600, "pops that meet an append and a refill");
  endtask

  // A queue that nobody asks for fills the other egress port's home banks, so the next packets of
  // that port are placed in the banks of the drained one and their descriptors share its
  // descriptor SRAMs. Both engines then drain one queue each at their full rate while both
  // ingress ports keep appending to them, and trim pops the other paused lossless queues of the
  // drained port in between. The refill reads of both ports and of trim meet on the same SRAMs,
  // so a drained queue's next head can still be on its way when the next packet is appended
  // behind it. The drained port's classes from first up to classes - 1 take turns, and the
  // filling queue's class lies outside them. Each ingress port offers the drained queue a packet
  // every spacing cycles, so a wider spacing keeps that queue at one to three packets, where a
  // pop meets both an append and the refill of a cached tail.
  localparam int FILL_PACKETS = 64;
  localparam int SHARED_STEPS = 240;

  task automatic queue_shared_refills(int drained, int first, int classes, int fill_class, int spacing);
    tb_packet pkt;
    int       choice;
    int       other;
    int       filled;
    filled   = 1 - drained;
    trim_run = 1'b1;
    reg_write(REG_LOSSLESS_MASK, 32'h0000007f);
    reg_write(REG_TRIM_TIMEOUT, 32'd0);
    for (int port = 0; port < 2; port++) begin
      mac[port].honor_xoff = 1'b0;
      sched[port].mode     = SCHED_DIRECTED;
    end

    // eight-cell packets of one queue fill the other port's home banks
    for (int index = 0; index < FILL_PACKETS; index++) begin
      pkt = new_packet(index % 2, filled, fill_class, 1'b1, 512, 1'b1);
      queue_packet(pkt);
    end
    wait_sent(2000);
    wait_cycles(40);

    for (int cls = first; cls < classes; cls++) begin
      for (int other_cls = 0; other_cls < classes; other_cls++) begin
        if (other_cls != cls) begin
          pause_set(drained, other_cls, 1'b1);
        end
      end
      for (int index = 0; index < 8; index++) begin
        pkt = new_packet(index % 2, drained, cls, 1'b1, 64, 1'b1);
        queue_packet(pkt);
        pkt = new_packet(index % 2, filled, 6, 1'b1, 64, 1'b1);
        queue_packet(pkt);
      end
      wait_sent(200);
      for (int cycle = 0; cycle < SHARED_STEPS; cycle++) begin
        for (int port = 0; port < 2; port++) begin
          if (mac[port].fifo.size() < 2) begin
            choice = (cycle + port) % spacing;
            if (choice == 0) begin
              pkt = new_packet(port, drained, cls, 1'b1, 64, 1'b1);
            end else if (choice % 2 == 1) begin
              pkt = new_packet(port, filled, 6, 1'b1, 64, 1'b1);
            end else begin
              other = (cls + 1 + $urandom % (classes - 1)) % classes;
              pkt = new_packet(port, drained, other, 1'b1, 64 * (1 + $urandom % 2), 1'b1);
            end
            queue_packet(pkt);
          end
        end
        if (sched[drained].directed.size() < 2) begin
          sched[drained].directed.push_back(cls);
        end
        if (sched[filled].directed.size() < 2) begin
          sched[filled].directed.push_back(6);
        end
        wait_cycles(1);
      end
      wait_sent(200);
      wait_answered(400);
      for (int other_cls = 0; other_cls < classes; other_cls++) begin
        pause_set(drained, other_cls, 1'b0);
      end
      wait_cycles(24);
      flush_class(cls);
      flush_class(6);
      flush_class(7);
    end

    trim_queues_end(2000, $sformatf("refills of both ports on the descriptor SRAMs of egress %0d", drained));
  endtask

  // bank conflicts and full banks

  task automatic wait_stalled(int limit);
    int quiet;
    int waited;
    int pulses;
    quiet  = 0;
    waited = 0;
    pulses = mac[0].credit_pulses + mac[1].credit_pulses;
    while (quiet < 60 && waited < limit) begin
      wait_cycles(1);
      waited++;
      if (mac[0].credit_pulses + mac[1].credit_pulses == pulses) begin
        quiet++;
      end else begin
        quiet  = 0;
        pulses = mac[0].credit_pulses + mac[1].credit_pulses;
      end
    end
  endtask

  // The fewest usable entries that the buffer can offer once nothing has been read or sent for a
  // while. Every write buffer is then empty and every index queue as full as its free cells
  // allow, and the count is lowest when the free cells sit in as few banks as possible.
  function automatic int usable_floor(int buffered);
    int free_cells;
    int in_bank;
    int entries;
    free_cells = NUM_BANKS * (1 << INDEX_BITS) - buffered;
    entries    = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      in_bank = (free_cells > (1 << INDEX_BITS)) ? (1 << INDEX_BITS) : free_cells;
      if (in_bank > 0) begin
        entries += (in_bank < ALLOC_DEPTH) ? in_bank : ALLOC_DEPTH;
      end
      free_cells -= in_bank;
    end
    return (entries < NUM_BANKS * WB_DEPTH) ? entries : NUM_BANKS * WB_DEPTH;
  endfunction

  // Sends what the MACs hold while nothing is read. Once two banks are out of indices the buffer
  // may offer no more usable entries than one port's share of credits, and a port with nothing
  // left to send keeps the credits it has, so the other port can wait until cells are read. Such
  // a stall is allowed only while the credits held cover every usable entry. It is then ended by
  // reading one packet of the release queue, whose cells lie in the full banks.
  task automatic send_or_release(int limit, int release_port, int release_class, string what);
    bit       empty;
    tb_packet pkt;
    int       quiet;
    int       waited;
    int       pulses;
    int       cells;
    int       held;
    int       buffered;
    int       releases;
    quiet    = 0;
    waited   = 0;
    releases = 0;
    pulses   = mac[0].credit_pulses + mac[1].credit_pulses;
    cells    = cells_in_total;
    while ((mac[0].fifo.size() > 0 || mac[1].fifo.size() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
      if (mac[0].credit_pulses + mac[1].credit_pulses != pulses || cells_in_total != cells) begin
        quiet  = 0;
        pulses = mac[0].credit_pulses + mac[1].credit_pulses;
        cells  = cells_in_total;
      end else begin
        quiet++;
      end
      if (quiet >= 60) begin
        held     = mac[0].credits + mac[1].credits;
        buffered = cells_in_total - cells_out_total;
        $display("%s: credits stopped at cycle %0d with %0d cells buffered, MACs holding %0d and %0d credits",
                 what, cyc, buffered, mac[0].credits, mac[1].credits);
        if (held < usable_floor(buffered)) begin
          fail($sformatf("%s: no credit for 60 cycles with %0d cells buffered, %0d credits held and %0d or more entries usable",
                         what, buffered, held, usable_floor(buffered)));
        end
        directed_request(release_port, release_class, empty, pkt);
        sched[release_port].mode = SCHED_IDLE;
        if (empty) begin
          fail($sformatf("%s: the release queue was empty", what));
        end
        releases++;
        quiet  = 0;
        pulses = mac[0].credit_pulses + mac[1].credit_pulses;
        cells  = cells_in_total;
      end
    end
    if (waited >= limit) begin
      fail($sformatf("%s: ingress queues not sent after %0d cycles (%0d and %0d packets left)", what, limit,
                     mac[0].fifo.size(), mac[1].fifo.size()));
    end
    if (releases > 0) begin
      $display("%s: %0d packets read to let the rest in", what, releases);
    end
  endtask

  // Both ingress ports write into one egress port's home banks while that port reads them at
  // its full rate, so the pair stays almost full: its banks have few free indices left, and
  // their write buffers fill behind the reads. Steering must still find every cell a bank with
  // an index and an entry, and no cell may be lost or written twice.
  task automatic home_pair_nearly_full(int destination);
    tb_packet pkt;
    for (int port = 0; port < 2; port++) begin
      mac[port].honor_xoff = 1'b0;
      sched[port].mode     = SCHED_IDLE;
    end
    for (int index = 0; index < 120; index++) begin
      pkt = send_packet(index % 2, destination, index % 4, 64 * (1 + index % 7));
    end
    wait_sent(1500);
    sched[destination].mode    = SCHED_EAGER;
    sched[destination].classes = 8'h0f;
    for (int cycle = 0; cycle < 500; cycle++) begin
      wait_cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (mac[port].fifo.size() < 2) begin
          pkt = send_packet(port, destination, $urandom % 4, ($urandom % 3 == 0) ? 64 : 64 * (2 + $urandom % 6));
        end
      end
    end
    drain(4000, 1'b1);
    account($sformatf("home banks of egress %0d nearly full", destination));
  endtask

  task automatic run_conflict();
    tb_packet pkt;
    int       held;

    reg_write(REG_LOSSLESS_LIMIT, 32'd800);
    reg_write(REG_LOSSY_LIMIT, 32'd64);
    reg_write(REG_SHARED_LIMIT, 32'd32);
    reg_write(REG_XOFF_THRESH, 32'd2047);
    reg_write(REG_XON_THRESH, 32'd2000);
    cfg_lossless_mask = 8'h0f;

    // long packets, mostly to egress 0, so cells spill into the other banks and meet reads
    for (int port = 0; port < 2; port++) begin
      mac[port].honor_xoff = 1'b1;
      sched[port].mode     = SCHED_EAGER;
      sched[port].classes  = 8'hff;
    end
    for (int cycle = 0; cycle < 700; cycle++) begin
      wait_cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (mac[port].fifo.size() < 2) begin
          if ($urandom % 10 == 0) begin
            pkt = send_packet(port, $urandom % 2, 2 + $urandom % 2, 64);
          end else begin
            pkt = send_packet(port, ($urandom % 10 < 7) ? 0 : 1, $urandom % 4, 1024 + 64 * ($urandom % 24));
          end
        end
      end
    end
    drain(3000, 1'b1);
    account("long packets with spills");

    // two banks full of a paused egress, the other two read by both egress ports
    sched[1].mode = SCHED_IDLE;
    sched[0].mode = SCHED_EAGER;
    for (int index = 0; index < 28; index++) begin
      pkt = send_packet(index % 2, 1, 0, 1280);
    end
    wait_sent(800);
    for (int index = 0; index < 10; index++) begin
      pkt = send_packet(index % 2, 1, 1, 1280);
    end
    wait_sent(400);
    wait_cycles(40);
    sched[1].mode    = SCHED_EAGER;
    sched[1].classes = 8'h02;
    for (int cycle = 0; cycle < 400; cycle++) begin
      wait_cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (mac[port].fifo.size() < 2) begin
          if ($urandom % 3 == 0) begin
            pkt = send_packet(port, 0, 3, 64);
          end else begin
            pkt = send_packet(port, 0, 2, 320 + 64 * ($urandom % 8));
          end
        end
      end
    end
    drain(3000, 1'b1);
    account("two banks full");

    // the same with egress 0 paused, so that banks 2 and 3 take every cell while both engines
    // read them, and their index queues run low behind writes of both ports
    sched[0].mode = SCHED_IDLE;
    sched[1].mode = SCHED_IDLE;
    for (int index = 0; index < 28; index++) begin
      pkt = send_packet(index % 2, 0, 0, 1280);
    end
    send_or_release(2000, 0, 0, "two near banks full, filling");
    for (int index = 0; index < 10; index++) begin
      pkt = send_packet(index % 2, 0, 1, 1280);
    end
    send_or_release(2000, 0, 0, "two near banks full, spilling");
    wait_cycles(40);
    sched[0].mode    = SCHED_EAGER;
    sched[0].classes = 8'h02;
    sched[1].mode    = SCHED_EAGER;
    sched[1].classes = 8'hff;
    for (int cycle = 0; cycle < 400; cycle++) begin
      wait_cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (mac[port].fifo.size() < 2) begin
          if ($urandom % 3 == 0) begin
            pkt = send_packet(port, 1, 3, 64);
          end else begin
            pkt = send_packet(port, 1, 2, 320 + 64 * ($urandom % 8));
          end
        end
      end
    end
    drain(3000, 1'b1);
    account("two near banks full");

    // every cell index in use: credits stop, and a cell sent without one is dropped
    reg_write(REG_LOSSLESS_LIMIT, 32'd1000);
    reg_write(REG_LOSSY_LIMIT, 32'd8);
    reg_write(REG_SHARED_LIMIT, 32'd8);
    for (int port = 0; port < 2; port++) begin
      mac[port].honor_xoff = 1'b0;
      sched[port].mode     = SCHED_IDLE;
    end
    for (int index = 0; index < 560; index++) begin
      pkt = send_packet(0, index % 2, index % 4, 64);
      pkt = send_packet(1, 1 - index % 2, index % 4, 64);
    end
    wait_stalled(2000);
    held = cells_in_total - cells_out_total;
    $display("conflict: buffer stopped taking cells at %0d cells", held);
    if (held > 1024) begin
      fail($sformatf("buffer took %0d cells, more than its 1024", held));
    end
    if (mac[0].credits + mac[1].credits < usable_floor(held)) begin
      fail($sformatf("buffer stopped at %0d cells with indices free and the MACs holding %0d and %0d credits", held,
                     mac[0].credits, mac[1].credits));
    end
    if (mac[0].credits != 0) begin
      fail($sformatf("ingress 0 still holds %0d credits with the buffer full", mac[0].credits));
    end else begin
      mac[0].rogue_request = 1'b1;
    end
    wait_cycles(20);
    drain(4000, 1'b1);
    account("full buffer");

    home_pair_nearly_full(1);
    home_pair_nearly_full(0);
    read_meetings_alternate();
  endtask

  // A queue that nobody asks for fills egress 0's home banks, so the next packets of both egress
  // ports are placed in banks 2 and 3. Both engines then ask for a one-cell packet in the same
  // cycle, pair after pair, with no write waiting. Two cells in one bank meet there, and the
  // losing engine's cell leaves a cycle late. The loser alternates at each bank, so over any
  // stretch neither engine loses more than four meetings more than the other.
  localparam int MEETING_FILL  = 66;
  localparam int MEETING_PAIRS = 64;

  task automatic read_meetings_alternate();
    tb_packet  pkt;
    tb_request record[2];
    int        lost[2];
    int        latency[2];
    int        meetings;
    int        waited;
    for (int port = 0; port < 2; port++) begin
      mac[port].honor_xoff = 1'b0;
      sched[port].mode     = SCHED_IDLE;
    end
    for (int index = 0; index < MEETING_FILL; index++) begin
      pkt = send_packet(index % 2, 0, 0, 512);
    end
    send_or_release(2000, 0, 0, "read meetings, filling");
    for (int index = 0; index < MEETING_PAIRS; index++) begin
      pkt = send_packet($urandom % 2, 0, 1, 64);
      pkt = send_packet($urandom % 2, 1, 1, 64);
    end
    send_or_release(800, 0, 0, "read meetings");
    wait_cycles(60);

    // pairs of requests in one cycle
    lost[0]  = 0;
    lost[1]  = 0;
    meetings = 0;
    for (int pair = 0; pair < MEETING_PAIRS; pair++) begin
      for (int port = 0; port < 2; port++) begin
        sched[port].mode = SCHED_DIRECTED;
        sched[port].directed.push_back(1);
      end
      waited = 0;
      while ((sched[0].directed.size() > 0 || sched[0].request_valid || sched[1].directed.size() > 0
              || sched[1].request_valid) && waited < 20) begin
        wait_cycles(1);
        waited++;
      end
      for (int port = 0; port < 2; port++) begin
        record[port] = null;
        if (sched[port].records.size() > 0) begin
          record[port] = sched[port].records[sched[port].records.size() - 1];
        end
      end
      wait_cycles(14);
      if (record[0] == null || record[1] == null) begin
        fail($sformatf("read meetings: requests of pair %0d not taken", pair));
        break;
      end
      if (record[0].cycle != record[1].cycle || record[0].first_cell < 0 || record[1].first_cell < 0) begin
        fail($sformatf("read meetings: pair %0d not taken together or not answered (cycles %0d and %0d)", pair,
                       record[0].cycle, record[1].cycle));
        break;
      end
      for (int port = 0; port < 2; port++) begin
        latency[port] = record[port].first_cell - record[port].cycle;
      end
      if (latency[0] == 7 && latency[1] == 8) begin
        lost[1]++;
        meetings++;
      end else if (latency[0] == 8 && latency[1] == 7) begin
        lost[0]++;
        meetings++;
      end else if (latency[0] != 7 || latency[1] != 7) begin
        fail($sformatf("read meetings: pair %0d left after %0d and %0d cycles, expected 7 or one 8", pair,
                       latency[0], latency[1]));
      end
      if (lost[0] > lost[1] + NUM_BANKS || lost[1] > lost[0] + NUM_BANKS) begin
        fail($sformatf("read meetings: egress 0 lost %0d and egress 1 lost %0d of %0d, so a bank did not alternate",
                       lost[0], lost[1], meetings));
        break;
      end
    end
    $display("conflict: %0d read meetings in %0d pairs, lost by egress 0 %0d and egress 1 %0d times", meetings,
             MEETING_PAIRS, lost[0], lost[1]);
    drain(3000, 1'b1);
    account("read meetings on a bank");
  endtask

  // resets

  task automatic traffic_on();
    for (int port = 0; port < 2; port++) begin
      gen_mode[port]       = GEN_WORKLOAD;
      mac[port].paced      = 1'b1;
      mac[port].honor_xoff = 1'b1;
      sched[port].mode     = SCHED_EAGER;
      sched[port].classes  = 8'hff;
    end
  endtask

  task automatic traffic_off();
    gen_mode[0] = GEN_OFF;
    gen_mode[1] = GEN_OFF;
  endtask

  // an access in the first fabric cycle after the core reset ends
  task automatic access_after_core_reset(logic [11:0] address, logic [31:0] value, logic [31:0] reset_value);
    int          response;
    logic [31:0] rdata;
    int          waits;
    @(negedge hclk);
    ahb_transfer(1'b1, address, 3'd2, value, response, rdata, waits);
    wait_cycles(40);
    if (response == AHB_OKAY) begin
      reg_expect(address, value, "write accepted right after a core reset");
    end else begin
      reg_expect(address, reset_value, "write refused right after a core reset");
    end
  endtask

  task automatic run_core_reset();
    int          response;
    logic [31:0] rdata;
    int          waits;
    int          outcome_short;

    // long reset in mid-traffic
    reg_write(REG_LOSSY_LIMIT, 32'd300);
    reg_write(REG_TRIM_TIMEOUT, 32'd555);
    traffic_on();
    wait_cycles(400);
    core_reset_request = 1'b1;
    traffic_off();
    wait_cycles(12);
    sched[0].mode = SCHED_DIRECTED;
    sched[0].in_reset_request = 1'b1;
    sched[0].directed.push_back(0);
    @(negedge hclk);
    ahb_transfer(1'b1, REG_LOSSY_LIMIT, 3'd2, 32'd200, response, rdata, waits);
    if (response != AHB_ERROR) begin
      fail($sformatf("write during a core reset answered %0d, expected ERROR", response));
    end
    @(negedge hclk);
    ahb_transfer(1'b0, REG_ID, 3'd2, 32'd0, response, rdata, waits);
    if (response != AHB_ERROR) begin
      fail($sformatf("read during a core reset answered %0d, expected ERROR", response));
    end
    wait_cycles(60);

    // release, with an ingress cell and a fabric access in the first cycle after
    @(posedge clk);
    core_reset_request = 1'b0;
    mac[0].rogue_request  = 1'b1;
    mac[0].rogue_in_reset = 1'b1;
    @(posedge clk);
    sched[0].in_reset_request = 1'b0;
    fork
      access_after_core_reset(REG_TRIM_TIMEOUT, 32'd777, 32'd1000);
    join
    wait_cycles(30);
    reg_expect(REG_LOSSY_LIMIT, 32'd384, "no write replayed after a long core reset");
    expect_reset_values_after_core_reset("after a long core reset");
    wait_until_credits(1);
    traffic_on();
    wait_cycles(500);
    drain(2000, 1'b1);
    account("after a long core reset");

    // short reset, with an access issued as it starts
    reg_write(REG_LOSSY_LIMIT, 32'd300);
    traffic_on();
    wait_cycles(300);
    @(negedge hclk);
    core_reset_request = 1'b1;
    traffic_off();
    fork
      begin
        wait_cycles(2);
        core_reset_request = 1'b0;
        @(posedge clk);
        mac[1].rogue_request  = 1'b1;
        mac[1].rogue_in_reset = 1'b1;
      end
      begin
        ahb_transfer(1'b1, REG_LOSSY_LIMIT, 3'd2, 32'd250, response, rdata, waits);
      end
    join
    outcome_short = response;
    wait_cycles(20);
    reg_read(REG_LOSSY_LIMIT, rdata);
    if (response == AHB_ERROR && rdata != 32'd384) begin
      fail($sformatf("refused write during a short core reset left LOSSY_LIMIT %0d", rdata));
    end
    if (response == AHB_OKAY && rdata != 32'd384 && rdata != 32'd250) begin
      fail($sformatf("LOSSY_LIMIT %0d after a short core reset", rdata));
    end
    $display("core_reset: write issued with a short core reset answered %0d (0 OKAY, 1 ERROR), LOSSY_LIMIT then %0d",
             response, rdata);
    reg_write(REG_LOSSY_LIMIT, 32'd384);
    wait_until_credits(1);
    traffic_on();
    wait_cycles(500);
    drain(2000, 1'b1);
    account("after a short core reset");

    // a pulse shorter than a cycle still resets everything
    reg_write(REG_XOFF_THRESH, 32'd33);
    traffic_on();
    wait_cycles(300);
    traffic_off();
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    core_reset_fall();
    #(period_ns / 4.0);
    rst_n = 1'b1;
    core_rise_cycle      = cyc;
    first_credit_pending = 1'b1;
    wait_cycles(30);
    if (sch_qstat_nonempty != '0) begin
      fail($sformatf("queue status %h after a core reset pulse shorter than a cycle", sch_qstat_nonempty));
    end
    expect_reset_values_after_core_reset("after a core reset pulse shorter than a cycle");
    wait_until_credits(MAX_CREDITS);
    traffic_on();
    wait_cycles(400);
    drain(2000, 1'b1);
    account("after a core reset pulse shorter than a cycle");
  endtask

  task automatic expect_reset_values_after_core_reset(string what);
    reg_expect(REG_ID, 32'h44424d01, what);
    reg_expect(REG_LOSSLESS_MASK, 32'h0000000f, what);
    reg_expect(REG_LOSSLESS_LIMIT, 32'd384, what);
    reg_expect(REG_SHARED_LIMIT, 32'd128, what);
    reg_expect(REG_XOFF_THRESH, 32'd40, what);
    reg_expect(REG_XON_THRESH, 32'd24, what);
    reg_expect(REG_TRIM_CTRL, 32'h00000171, what);
    reg_expect(REG_LOSSLESS_OCC, 32'd0, what);
    reg_expect(REG_LOSSY_OCC, 32'd0, what);
    reg_expect(REG_SHARED_OCC, 32'd0, what);
    reg_expect(REG_DROP_COUNT, 32'd0, what);
    reg_expect(REG_TRIM_COUNT, 32'd0, what);
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_in_reset   = 1'b1;
    hreset_fall_cycle = hcyc;
    ahb_idle();
    repeat (cycles) @(negedge hclk);
    fabric_in_reset   = 1'b0;
    hresetn = 1'b1;
  endtask

  task automatic run_fabric_reset();
    int          response;
    logic [31:0] rdata;
    int          waits;

    reg_write(REG_LOSSY_LIMIT, 32'd300);
    reg_write(REG_TRIM_TIMEOUT, 32'd1234);
    traffic_on();
    wait_cycles(300);

    // a write in flight when the fabric reset falls is either done or dropped, never replayed
    fork
      begin
        @(negedge hclk);
        ahb_transfer(1'b1, REG_TRIM_TIMEOUT, 3'd2, 32'd4321, response, rdata, waits);
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        fabric_reset_pulse(8);
      end
    join
    ahb_idle();

    // a write in the first cycle after the fabric reset ends, with an ingress cell then too
    mac[0].freeze = 1'b1;
    wait_cycles(20);
    fabric_reset_pulse(6);
    @(posedge clk);
    mac[0].freeze = 1'b0;
    ahb_transfer(1'b1, REG_XON_THRESH, 3'd2, 32'd20, response, rdata, waits);
    ahb_idle();
    repeat (10) @(negedge hclk);
    if (response != AHB_ERROR || waits != 0) begin
      fail($sformatf("write in the first cycle after a fabric reset answered %0d after %0d wait states, expected ERROR at once",
                     response, waits));
    end
    reg_expect(REG_XON_THRESH, 32'd24, "write refused right after a fabric reset");
    reg_write(REG_XON_THRESH, 32'd24);
    reg_expect(REG_XON_THRESH, 32'd24, "XON_THRESH restored");

    // a read in the first cycle after a fabric reset
    fabric_reset_pulse(3);
    ahb_transfer(1'b0, REG_ID, 3'd2, 32'd0, response, rdata, waits);
    ahb_idle();
    if (response != AHB_ERROR || waits != 0) begin
      fail($sformatf("read in the first cycle after a fabric reset answered %0d after %0d wait states, expected ERROR at once",
                     response, waits));
    end
    repeat (10) @(negedge hclk);

    // the configuration is untouched and the earlier write is not replayed
    reg_read(REG_TRIM_TIMEOUT, rdata);
    if (rdata != 32'd1234 && rdata != 32'd4321) begin
      fail($sformatf("TRIM_TIMEOUT %0d after a write cut by a fabric reset", rdata));
    end
    reg_write(REG_TRIM_TIMEOUT, 32'd999);
    wait_cycles(100);
    reg_expect(REG_TRIM_TIMEOUT, 32'd999, "no write replayed after a fabric reset");
    reg_expect(REG_LOSSY_LIMIT, 32'd300, "configuration kept through a fabric reset");
    wait_cycles(200);
    drain(2000, 1'b1);
    account("fabric reset in mid-traffic");
  endtask

  task automatic main();
    logic [31:0] value;
    start_up();
    case (test_name)
      "workload": run_throughput(1'b0);
      "random":   run_throughput(1'b1);
      "mixed":    run_mixed();
      "lossless": run_lossless();
      "lossy":    run_lossy();
      "trim":     run_trim();
      "conflict": run_conflict();
      "queue":    run_queue();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "regs":     run_regs();
      default: begin
        fail($sformatf("unknown run %s", test_name));
      end
    endcase
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("run %s ended at cycle %0d", test_name, cyc);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    // inputs are defined from time zero; both resets then fall, so their synchronizers see
    // an edge even from a random start
    rst_n          = 1'b1;
    hresetn        = 1'b1;
    ig0_valid      = 1'b0;
    ig0_data       = '0;
    ig0_meta       = '0;
    ig1_valid      = 1'b0;
    ig1_data       = '0;
    ig1_meta       = '0;
    sch0_deq_valid = 1'b0;
    sch0_deq_qid   = '0;
    sch1_deq_valid = 1'b0;
    sch1_deq_qid   = '0;
    pfc_pause0     = '0;
    pfc_pause1     = '0;
    ahb_hsel       = 1'b0;
    ahb_haddr      = '0;
    ahb_htrans     = '0;
    ahb_hwrite     = 1'b0;
    ahb_hsize      = 3'd2;
    ahb_hwdata     = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    other_slave_busy = 1'b0;
    hwdata_first_cycle_only = 1'b0;

    cyc              = 0;
    hcyc             = 0;
    finished         = 1'b0;
    error_count      = 0;
    next_packet_id   = 0;
    core_judged      = 1'b0;
    first_credit_pending = 1'b0;
    core_fall_cycle  = 0;
    core_rise_cycle  = 0;
    hreset_fall_cycle = 0;
    fabric_in_reset  = 1'b0;
    core_reset_request = 1'b1;
    window_on        = 1'b0;
    latency_checked  = 0;
    latency_max      = 0;
    cells_in_total   = 0;
    cells_out_total  = 0;
    xoff_check       = 1'b0;
    xoff_check_since = 0;
    trim_run         = 1'b0;
    status_before    = '0;
    adm              = new();
    for (int port = 0; port < 2; port++) begin
      mac[port]            = new(port);
      sched[port]          = new(port);
      gen_mode[port]       = GEN_OFF;
      gen_count[port]      = 0;
      gen_classes[port]    = 8'hff;
      gen_dst_weight[port] = 50;
      pause_drive[port]    = '0;
      egress_packet[port]  = null;
      egress_seq[port]     = 0;
      last_transfer[port]  = -1000;
      for (int cls = 0; cls < 8; cls++) begin
        pause_rise_cycle[port][cls] = -1000;
        pause_fall_cycle[port][cls] = -1000;
        last_request_cycle[port][cls] = -1000;
      end
      for (int index = 0; index < 4; index++) begin
        credit_seen[port][index] = 1'b0;
      end
      for (int flow = 0; flow < 32; flow++) begin
        flow_last[port][flow] = -1;
      end
    end
    for (int flow = 0; flow < 32; flow++) begin
      flow_next[flow] = 0;
    end
    core_reset_fall();
    core_fall_cycle = 0;

    verbose = $test$plusargs("verbose");
    seed_given = $value$plusargs("seed=%d", seed);
    if (seed_given) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    hclk_half = (test_name == "regs") ? 1.24 : 1.26;
    max_cycles = (test_name == "queue") ? 80000 : 60000;
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    if (seed_given) begin
      $display("run %s, seed %0d", test_name, seed);
    end
    main();
    finish_run();
  end

endmodule
