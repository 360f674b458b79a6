// Unit testbench of the ingress side against models of the banks, MACs, egress side and pools
`timescale 1ns/1ps
module dbm_ingress_tb;
  import dbm_pkg::*;

  parameter int WBD = WB_DEPTH;

  localparam int AD         = ALLOC_DEPTH;
  localparam int CREDIT_CAP = 2 * WBD;
  localparam int WAIT_LIMIT = 16;
  localparam int LINK_QUEUE = 8;

  // clock
  logic clk = 1'b0;
  real  half_period = 0.4165;

  always #(half_period) clk = ~clk;

  // DUT pins
  logic                      rst_n;
  logic                      in_valid [2];
  logic [CELL_BITS-1:0]      in_data  [2];
  ig_meta_t                  in_meta  [2];
  logic                      ig0_credit;
  logic                      ig1_credit;
  logic [7:0]                pfc_xoff0;
  logic [7:0]                pfc_xoff1;
  logic [3:0][AD*8-1:0]      alloc_index;
  logic [3:0][2:0]           alloc_count;
  logic [3:0][8:0]           alloc_free;
  logic [3:0][2:0]           wb_free;
  logic [3:0]                wr_done;
  logic [3:0]                wr_done_port;
  logic [3:0][3:0]           wr_done_tag;
  logic [3:0]                lk_done;
  logic [3:0]                lk_done_port;
  logic [3:0][3:0]           lk_done_tag;
  logic [3:0]                read_busy;
  logic [3:0]                wr0_en;
  logic [7:0]                wr0_index;
  logic [3:0]                wr0_tag;
  logic [CELL_BITS-1:0]      wr0_data;
  logic [3:0]                wr1_en;
  logic [7:0]                wr1_index;
  logic [3:0]                wr1_tag;
  logic [CELL_BITS-1:0]      wr1_data;
  logic [3:0]                lk0_en;
  logic [7:0]                lk0_index;
  logic [9:0]                lk0_link;
  logic [3:0]                lk0_tag;
  logic [3:0]                lk1_en;
  logic [7:0]                lk1_index;
  logic [9:0]                lk1_link;
  logic [3:0]                lk1_tag;
  logic [1:0]                app_valid;
  logic [1:0]                app_ready;
  logic [1:0][3:0]           app_qid;
  logic [1:0][9:0]           app_head;
  desc_t [1:0]               app_desc;
  logic [1:0]                rel_valid;
  logic [1:0]                rel_lossless;
  logic [1:0]                rel_in_port;
  logic [1:0][2:0]           rel_cls;
  logic                      trim_rel_valid;
  logic [7:0]                trim_rel_count;
  logic                      trim_rel_in_port;
  logic [2:0]                trim_rel_cls;
  logic                      trim_rel_lossless;
  logic [7:0]                cfg_lossless_mask;
  logic [10:0]               cfg_lossless_limit;
  logic [10:0]               cfg_lossy_limit;
  logic [10:0]               cfg_shared_limit;
  logic [10:0]               cfg_xoff_thresh;
  logic [10:0]               cfg_xon_thresh;
  logic                      primed;
  logic [10:0]               lossless_occ;
  logic [10:0]               lossy_occ;
  logic [10:0]               shared_occ;
  logic [1:0]                ev_drop;
  logic [1:0]                ev_nocredit;

  dbm_ingress #(
    .WB_DEPTH (WBD)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .in0_valid          (in_valid[0]),
    .in0_data           (in_data[0]),
    .in0_meta           (in_meta[0]),
    .in1_valid          (in_valid[1]),
    .in1_data           (in_data[1]),
    .in1_meta           (in_meta[1]),
    .ig0_credit         (ig0_credit),
    .ig1_credit         (ig1_credit),
    .pfc_xoff0          (pfc_xoff0),
    .pfc_xoff1          (pfc_xoff1),
    .alloc_index        (alloc_index),
    .alloc_count        (alloc_count),
    .alloc_free         (alloc_free),
    .wb_free            (wb_free),
    .wr_done            (wr_done),
    .wr_done_port       (wr_done_port),
    .wr_done_tag        (wr_done_tag),
    .lk_done            (lk_done),
    .lk_done_port       (lk_done_port),
    .lk_done_tag        (lk_done_tag),
    .read_busy          (read_busy),
    .wr0_en             (wr0_en),
    .wr0_index          (wr0_index),
    .wr0_tag            (wr0_tag),
    .wr0_data           (wr0_data),
    .wr1_en             (wr1_en),
    .wr1_index          (wr1_index),
    .wr1_tag            (wr1_tag),
    .wr1_data           (wr1_data),
    .lk0_en             (lk0_en),
    .lk0_index          (lk0_index),
    .lk0_link           (lk0_link),
    .lk0_tag            (lk0_tag),
    .lk1_en             (lk1_en),
    .lk1_index          (lk1_index),
    .lk1_link           (lk1_link),
    .lk1_tag            (lk1_tag),
    .app_valid          (app_valid),
    .app_ready          (app_ready),
    .app_qid            (app_qid),
    .app_head           (app_head),
    .app_desc           (app_desc),
    .rel_valid          (rel_valid),
    .rel_lossless       (rel_lossless),
    .rel_in_port        (rel_in_port),
    .rel_cls            (rel_cls),
    .trim_rel_valid     (trim_rel_valid),
    .trim_rel_count     (trim_rel_count),
    .trim_rel_in_port   (trim_rel_in_port),
    .trim_rel_cls       (trim_rel_cls),
    .trim_rel_lossless  (trim_rel_lossless),
    .cfg_lossless_mask  (cfg_lossless_mask),
    .cfg_lossless_limit (cfg_lossless_limit),
    .cfg_lossy_limit    (cfg_lossy_limit),
    .cfg_shared_limit   (cfg_shared_limit),
    .cfg_xoff_thresh    (cfg_xoff_thresh),
    .cfg_xon_thresh     (cfg_xon_thresh),
    .primed             (primed),
    .lossless_occ       (lossless_occ),
    .lossy_occ          (lossy_occ),
    .shared_occ         (shared_occ),
    .ev_drop            (ev_drop),
    .ev_nocredit        (ev_nocredit)
  );

  // run control
  string test_name;
  string inject_name;
  int    errors;
  int    cycle;

  function automatic bit phase_on(input string name);
    return (test_name == "all") || (test_name == name);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // packets and cells
  typedef struct packed {
    logic [15:0] id;
    logic [7:0]  ncells;
    logic [13:0] len;
    logic [5:0]  last_bytes;
    logic        dst;
    logic [2:0]  cls;
    logic        ipv4;
    logic [12:0] arrival;
  } pkt_t;

  typedef struct packed {
    logic       valid;
    logic       credited;
    logic       cheat;
    logic [7:0] num;
    pkt_t       pkt;
  } cell_t;

  // a packet as stored, without the cells lost for want of a credit
  typedef struct packed {
    pkt_t         pkt;
    logic         lossless;
    logic [255:0] lost;
  } expect_t;

  function automatic logic [CELL_BITS-1:0] pattern(input int port, input logic [15:0] id, input logic [7:0] num);
    logic [31:0]          word;
    logic [CELL_BITS-1:0] this_cell;
    word = {7'h5a, 1'(port), id, num};
    for (int k = 0; k < 16; k++) begin
      this_cell[32*k +: 32] = word ^ (32'h9e3779b9 * k);
    end
    return this_cell;
  endfunction

  // traffic settings of the running phase
  int  mac_rate;          // percent of cycles a MAC with a credit sends
  int  max_cells;         // longest packet in cells
  int  jumbo_rate;        // percent of packets up to 144 cells
  int  unknown_rate;      // percent of lossy packets with pkt_len 0
  int  read_rate;         // percent of cycles a bank is read
  int  release_delay;     // most cycles an append waits for release
  int  trim_rate;         // percent of lossless packets trimmed
  int  lossy_trim_rate;   // percent of lossy packets trimmed, as after a mask change
  int  ready_rate;        // percent of cycles app_ready is high
  int  link_stall;        // percent of cycles a link queue does not drain
  int  lossy_share;       // percent of packets of a lossy class, or -1 for any class
  int  cheat_rate;        // percent of cycles a MAC without a credit sends anyway
  bit  cheat_once;        // at most once a packet
  bit  traffic_on;
  bit  hold_drains;
  bit  drain_once;
  int  drain_bank;
  bit  one_dst;
  bit  release_hold;
  bit  trim_step;         // with releases held, release the next trim alone
  bit  field_noise;       // later cells carry random values in the first-cell fields
  bit  home_check;        // every cell must sit in its packet's home pair
  int  packet_cls;        // class of every new packet, or -1 for the usual choice
  int  packet_cells;      // cells of every new packet, or 0 for the usual choice
  int  packet_budget [2]; // packets each port may still start, or -1 for no limit

  // banks
  logic [7:0]           bq        [4][AD];
  int                   bq_n      [4];
  bit                   bm        [4][256];
  int                   bm_n      [4];
  bit                   given     [4][256];
  bit                   written   [4][256];
  logic [CELL_BITS-1:0] cell_mem  [4][256];
  bit                   link_ok   [4][256];
  logic [9:0]           link_mem  [4][256];
  logic [7:0]           wb_index  [4][8];
  logic [3:0]           wb_tag    [4][8];
  logic                 wb_port   [4][8];
  logic [CELL_BITS-1:0] wb_data   [4][8];
  int                   wb_age    [4][8];
  int                   wb_n      [4];
  logic [7:0]           lq_index  [4][16];
  logic [9:0]           lq_link   [4][16];
  logic [3:0]           lq_tag    [4][16];
  logic                 lq_port   [4][16];
  int                   lq_n      [4];
  logic                 bank_rst_n;
  int                   captures;

  // write stage of the far banks 2 and 3, as at the top
  logic [3:0]           stage_en    [2];
  logic [7:0]           stage_index [2];
  logic [3:0]           stage_tag   [2];
  logic [CELL_BITS-1:0] stage_data  [2];
  int                   capture_cycle;
  int                   free_req_n [4];
  logic [7:0]           free_req   [4][64];
  bit                   seen_all_full;

  task automatic bank_reset();
    for (int b = 0; b < 4; b++) begin
      bq_n[b]       = 0;
      bm_n[b]       = 256;
      wb_n[b]       = 0;
      lq_n[b]       = 0;
      free_req_n[b] = 0;
      for (int i = 0; i < 256; i++) begin
        bm[b][i]      = 1'b1;
        given[b][i]   = 1'b0;
        written[b][i] = 1'b0;
        link_ok[b][i] = 1'b0;
      end
    end
    alloc_count  <= '0;
    alloc_free   <= '0;
    alloc_index  <= '0;
    wb_free      <= 3'(WBD);
    wr_done      <= '0;
    lk_done      <= '0;
    wr_done_port <= '0;
    wr_done_tag  <= '0;
    lk_done_port <= '0;
    lk_done_tag  <= '0;
    read_busy    <= '0;
  endtask

  // one bank cycle, with the DUT outputs of the cycle that ends now
  task automatic bank_cycle(input int b);
    int         n_wr;
    bit         reading;
    bit         do_drain;
    bit         done_v;
    bit         done_p;
    logic [3:0] done_t;
    bit         lk_v;
    bit         lk_p;
    logic [3:0] lk_t;
    int         before_n;
    logic [7:0] idx;
    int         pick;
    int         tries;

    reading = read_busy[b];
    if (b >= 2) begin
      n_wr = int'(stage_en[0][b]) + int'(stage_en[1][b]);
    end else begin
      n_wr = int'(wr0_en[b]) + int'(wr1_en[b]);
    end

    // captures may use only the entries that wb_free showed in this cycle
    if (wb_n[b] + n_wr > WBD) begin
      fail($sformatf("bank %0d write buffer overflow (%0d held, %0d written)", b, wb_n[b], n_wr));
    end

    // drain the oldest entry unless read, or held by the bench
    do_drain = (wb_n[b] > 0) && (!reading || wb_age[b][0] >= WAIT_LIMIT - 1);
    if (hold_drains) begin
      do_drain = drain_once && (drain_bank == b) && (wb_n[b] > 0);
    end
    done_v = 1'b0;
    done_p = 1'b0;
    done_t = '0;
    if (do_drain) begin
      idx = wb_index[b][0];
      cell_mem[b][idx] = wb_data[b][0];
      written[b][idx]  = 1'b1;
      done_v = 1'b1;
      done_p = wb_port[b][0];
      done_t = wb_tag[b][0];
      if (inject_name == "done" && cycle > 3000 && cycle < 3004) begin
        done_v = 1'b0;
      end
      for (int e = 0; e + 1 < wb_n[b]; e++) begin
        wb_index[b][e] = wb_index[b][e+1];
        wb_tag[b][e]   = wb_tag[b][e+1];
        wb_port[b][e]  = wb_port[b][e+1];
        wb_data[b][e]  = wb_data[b][e+1];
        wb_age[b][e]   = wb_age[b][e+1];
      end
      wb_n[b]--;
    end
    for (int e = 0; e < wb_n[b]; e++) begin
      wb_age[b][e]++;
    end

    // captures, bus 0 first, with the index queue popped in the same order
    if (n_wr > bq_n[b]) begin
      fail($sformatf("bank %0d popped %0d of %0d queued indices", b, n_wr, bq_n[b]));
    end
    before_n = bq_n[b];
    for (int p = 0; p < 2; p++) begin
      bit                   en;
      logic [7:0]           windex;
      logic [3:0]           wtag;
      logic [CELL_BITS-1:0] wdata;
      en     = (p == 0) ? wr0_en[b] : wr1_en[b];
      windex = (p == 0) ? wr0_index : wr1_index;
      wtag   = (p == 0) ? wr0_tag : wr1_tag;
      wdata  = (p == 0) ? wr0_data : wr1_data;
      if (b >= 2) begin
        en     = stage_en[p][b];
        windex = stage_index[p];
        wtag   = stage_tag[p];
        wdata  = stage_data[p];
      end
      if (en) begin
        if (bq_n[b] == 0 || windex != bq[b][0]) begin
          fail($sformatf("bank %0d port %0d wrote index %0d, queue head %0d", b, p, windex, bq[b][0]));
        end
        if (given[b][windex]) begin
          fail($sformatf("bank %0d index %0d used twice", b, windex));
        end
        given[b][windex]   = 1'b1;
        written[b][windex] = 1'b0;
        link_ok[b][windex] = 1'b0;
        if (wb_n[b] < 8) begin
          wb_index[b][wb_n[b]] = windex;
          wb_tag[b][wb_n[b]]   = wtag;
          wb_port[b][wb_n[b]]  = 1'(p);
          wb_data[b][wb_n[b]]  = wdata;
          wb_age[b][wb_n[b]]   = 0;
          wb_n[b]++;
        end
        for (int k = 0; k + 1 < AD; k++) begin
          bq[b][k] = bq[b][k+1];
        end
        if (bq_n[b] > 0) begin
          bq_n[b]--;
        end
        captures++;
        capture_cycle = cycle;
      end
    end

    // refill one index when the queue was not full, as the bank does
    if (before_n < AD && bm_n[b] > 0) begin
      pick  = $urandom_range(255);
      tries = 0;
      while (!bm[b][pick] && tries < 256) begin
        pick = (pick + 1) % 256;
        tries++;
      end
      bm[b][pick] = 1'b0;
      bm_n[b]--;
      bq[b][bq_n[b]] = 8'(pick);
      if (inject_name == "index" && cycle > 3000 && cycle < 3010 && b == 0) begin
        bq[b][bq_n[b]] = wb_n[b] > 0 ? wb_index[b][0] : 8'(pick);
      end
      bq_n[b]++;
    end

    // link queue, one link-store write a cycle
    lk_v = 1'b0;
    lk_p = 1'b0;
    lk_t = '0;
    if (lq_n[b] > 0 && $urandom_range(99) >= link_stall) begin
      idx = lq_index[b][0];
      link_mem[b][idx] = lq_link[b][0];
      if (inject_name == "link" && cycle > 3000 && cycle < 3100) begin
        link_mem[b][idx] = lq_link[b][0] ^ 10'h001;
      end
      link_ok[b][idx] = 1'b1;
      lk_v = 1'b1;
      lk_p = lq_port[b][0];
      lk_t = lq_tag[b][0];
      for (int e = 0; e + 1 < lq_n[b]; e++) begin
        lq_index[b][e] = lq_index[b][e+1];
        lq_link[b][e]  = lq_link[b][e+1];
        lq_tag[b][e]   = lq_tag[b][e+1];
        lq_port[b][e]  = lq_port[b][e+1];
      end
      lq_n[b]--;
    end
    for (int p = 0; p < 2; p++) begin
      bit         en;
      logic [7:0] lindex;
      logic [9:0] llink;
      logic [3:0] ltag;
      en     = (p == 0) ? lk0_en[b] : lk1_en[b];
      lindex = (p == 0) ? lk0_index : lk1_index;
      llink  = (p == 0) ? lk0_link : lk1_link;
      ltag   = (p == 0) ? lk0_tag : lk1_tag;
      if (en) begin
        if (!given[b][lindex]) begin
          fail($sformatf("bank %0d link write to index %0d that holds no cell", b, lindex));
        end
        if (lq_n[b] >= LINK_QUEUE) begin
          fail($sformatf("bank %0d link queue overflow", b));
        end else begin
          lq_index[b][lq_n[b]] = lindex;
          lq_link[b][lq_n[b]]  = llink;
          lq_tag[b][lq_n[b]]   = ltag;
          lq_port[b][lq_n[b]]  = 1'(p);
          lq_n[b]++;
        end
      end
    end

    // frees from the egress side, one a cycle
    if (free_req_n[b] > 0) begin
      idx = free_req[b][0];
      if (!given[b][idx] || !written[b][idx]) begin
        fail($sformatf("bank %0d free of index %0d that was not written", b, idx));
      end
      given[b][idx]   = 1'b0;
      written[b][idx] = 1'b0;
      link_ok[b][idx] = 1'b0;
      bm[b][idx]      = 1'b1;
      bm_n[b]++;
      for (int e = 0; e + 1 < free_req_n[b]; e++) begin
        free_req[b][e] = free_req[b][e+1];
      end
      free_req_n[b]--;
    end

    // registered outputs
    for (int k = 0; k < AD; k++) begin
      alloc_index[b][8*k +: 8] <= (k < bq_n[b]) ? bq[b][k] : 8'h00;
    end
    alloc_count[b]  <= 3'(bq_n[b]);
    alloc_free[b]   <= 9'(bm_n[b] + bq_n[b]);
    wb_free[b]      <= 3'(WBD - wb_n[b]) + ((inject_name == "wbfree" && cycle > 3000) ? 3'd1 : 3'd0);
    wr_done[b]      <= done_v;
    wr_done_port[b] <= done_p;
    wr_done_tag[b]  <= done_t;
    lk_done[b]      <= lk_v;
    lk_done_port[b] <= lk_p;
    lk_done_tag[b]  <= lk_t;
    // A bank keeps a buffered cell only in a cycle with a read, and steering relies on that for the
    // far banks, so a bank whose drains are held shows a read in every cycle.
    read_busy[b]    <= hold_drains || ($urandom_range(99) < read_rate);
  endtask

  // MACs
  int    credits   [2];
  int    next_id   [2];
  pkt_t  cur_pkt   [2];
  int    cur_num   [2];
  bit    cur_open  [2];
  cell_t pin_cell  [2];
  cell_t reg_cell  [2];
  int    sent_cells[2];
  int    credit_total[2];
  int    cheats     [2];
  int    lost_cells [2];
  bit    cur_cheated[2];
  bit    stray;
  int    noisy_cells;
  int    noisy_dst;

  function automatic pkt_t new_packet(input int port);
    pkt_t pkt;
    int   cells;
    int   last;
    pkt.id = 16'(next_id[port]);
    if ($urandom_range(99) < jumbo_rate) begin
      cells = $urandom_range(144, 40);
    end else begin
      cells = $urandom_range(max_cells, 1);
    end
    if (packet_cells > 0) begin
      cells = packet_cells;
    end
    last           = $urandom_range(64, 1);
    pkt.ncells     = 8'(cells);
    pkt.last_bytes = 6'(last % 64);
    pkt.len        = 14'((cells - 1) * 64 + last);
    pkt.dst        = one_dst ? 1'b0 : 1'($urandom_range(1));
    pkt.cls        = 3'($urandom_range(7));
    if (lossy_share >= 0) begin
      // classes 0-3 are lossless and 4-7 lossy under the mask of these phases
      pkt.cls = {1'($urandom_range(99) < lossy_share), 2'($urandom_range(3))};
    end
    if (packet_cls >= 0) begin
      pkt.cls = 3'(packet_cls);
    end
    pkt.ipv4       = 1'($urandom_range(1));
    pkt.arrival    = 13'($urandom);
    if (!cfg_lossless_mask[pkt.cls] && $urandom_range(99) < unknown_rate && cells <= 144) begin
      pkt.len = '0;
    end
    return pkt;
  endfunction

  // A cell sent without a credit still has one if the credit pin is high in its own cycle.
  task automatic mac_settle(input int p, inout bit credit_in);
    if (pin_cell[p].cheat) begin
      pin_cell[p].credited = credit_in;
      if (credit_in) begin
        credit_total[p]++;
        credit_in = 1'b0;
      end
    end
  endtask

  task automatic mac_cycle(input int p, input bit credit_in);
    ig_meta_t meta;
    if (credit_in) begin
      credits[p]++;
      credit_total[p]++;
    end
    pin_cell[p] = '0;
    if (stray) begin
      pin_cell[p].valid      = 1'b1;
      pin_cell[p].pkt.ncells = 8'd1;
    end else if (((traffic_on && packet_budget[p] != 0) || cur_open[p]) && (credits[p] > 0 || ((!cur_cheated[p] || !cheat_once) && $urandom_range(99) < cheat_rate)) && $urandom_range(99) < mac_rate) begin
      if (!cur_open[p]) begin
        cur_pkt[p]     = new_packet(p);
        cur_num[p]     = 0;
        cur_open[p]    = 1'b1;
        cur_cheated[p] = 1'b0;
        next_id[p]++;
        if (packet_budget[p] > 0) begin
          packet_budget[p]--;
        end
      end
      pin_cell[p].valid    = 1'b1;
      pin_cell[p].credited = 1'b1;
      pin_cell[p].num      = 8'(cur_num[p]);
      pin_cell[p].pkt      = cur_pkt[p];
      if (credits[p] > 0) begin
        credits[p]--;
      end else begin
        // whether the cell holds a credit is settled by the credit pin of its own cycle
        pin_cell[p].cheat = 1'b1;
        cur_cheated[p]    = 1'b1;
        cheats[p]++;
      end
      sent_cells[p]++;
      cur_num[p]++;
      if (cur_num[p] == int'(cur_pkt[p].ncells)) begin
        cur_open[p] = 1'b0;
      end
    end
    meta            = '0;
    meta.sop        = pin_cell[p].num == 0;
    meta.eop        = int'(pin_cell[p].num) + 1 == int'(pin_cell[p].pkt.ncells);
    meta.dst        = pin_cell[p].pkt.dst;
    meta.cls        = pin_cell[p].pkt.cls;
    meta.ipv4       = pin_cell[p].pkt.ipv4;
    meta.last_bytes = pin_cell[p].pkt.last_bytes;
    meta.pkt_len    = pin_cell[p].pkt.len;
    meta.arrival    = pin_cell[p].pkt.arrival;

    // the fields that the block reads from one cell alone hold anything on the others
    if (field_noise && pin_cell[p].valid) begin
      if (!meta.sop) begin
        meta.dst     = 1'($urandom_range(1));
        meta.cls     = 3'($urandom_range(7));
        meta.ipv4    = 1'($urandom_range(1));
        meta.pkt_len = 14'($urandom);
        meta.arrival = 13'($urandom);
        noisy_cells++;
        noisy_dst = noisy_dst + int'(meta.dst != pin_cell[p].pkt.dst);
      end
      if (!meta.eop) begin
        meta.last_bytes = 6'($urandom);
      end
    end
    in_valid[p] <= pin_cell[p].valid;
    in_meta[p]  <= meta;
    in_data[p]  <= pattern(p, pin_cell[p].pkt.id, pin_cell[p].num);
  endtask

  // reference model of the pools
  int  m_ll;
  int  m_ly;
  int  m_pc       [2][8];
  bit  m_in_pkt   [2];
  bit  m_keep     [2];
  bit  m_lossless [2];
  int  m_cls      [2];
  int  m_rem      [2];
  bit  m_drop_q   [2];
  bit  m_nocredit_q [2];
  int  m_ll_hist;
  int  m_ly_hist;
  int  m_sh_hist;
  bit  m_pool_q;
  bit  m_xoff_q   [2][8];
  int  cfg_ll_h   [3];
  int  cfg_ly_h   [3];
  int  cfg_sh_h   [3];
  logic [7:0]  mask_h;
  logic [10:0] xoff_h;
  logic [10:0] xon_h;
  int  drops      [2];
  int  nocredit_first;
  int  nocredit_middle;
  int  nocredit_last;
  int  directed;
  int  order_cases;
  int  pool_cycles;
  int  xoff_rises;
  int  admits     [2];
  expect_t expq0[$];
  expect_t expq1[$];
  logic [1:0]      q_rel_valid;
  logic [1:0]      q_rel_lossless;
  logic [1:0]      q_rel_in_port;
  logic [1:0][2:0] q_rel_cls;
  logic            q_trim_valid;
  logic [7:0]      q_trim_count;
  logic            q_trim_in_port;
  logic [2:0]      q_trim_cls;
  logic            q_trim_lossless;

  function automatic int max0(input int v);
    return v < 0 ? 0 : v;
  endfunction

  task automatic model_reset();
    m_ll = 0;
    m_ly = 0;
    q_rel_valid  = '0;
    q_trim_valid = 1'b0;
    m_ll_hist = 0;
    m_ly_hist = 0;
    m_sh_hist = 0;
    m_pool_q = 1'b0;
    for (int p = 0; p < 2; p++) begin
      m_in_pkt[p]     = 1'b0;
      m_keep[p]       = 1'b0;
      m_lossless[p]   = 1'b0;
      m_rem[p]        = 0;
      m_drop_q[p]     = 1'b0;
      m_nocredit_q[p] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        m_pc[p][c]     = 0;
        m_xoff_q[p][c] = 1'b0;
      end
    end
    expq0.delete();
    expq1.delete();
  endtask

  // one steering cycle of the model: the cells in the ingress registers and the releases driven now
  task automatic model_cycle();
    int  ll_view;
    int  ly_view;
    int  ll_add;
    int  ly_add;
    int  ly_back;
    int  pc_add [2][8];
    int  ll_lim;
    int  ly_lim;
    int  sh_lim;
    bit  drop_now [2];
    bit  pool;
    int  borrow;

    ll_lim = cfg_ll_h[2];
    ly_lim = cfg_ly_h[2];
    sh_lim = cfg_sh_h[2];

    // outputs of the cycle that ends now show the state at the start of the last cycle
    if (int'(lossless_occ) != m_ll_hist) begin
      fail($sformatf("lossless_occ %0d, model %0d", lossless_occ, m_ll_hist));
    end
    if (int'(lossy_occ) != m_ly_hist) begin
      fail($sformatf("lossy_occ %0d, model %0d", lossy_occ, m_ly_hist));
    end
    if (int'(shared_occ) != m_sh_hist) begin
      fail($sformatf("shared_occ %0d, model %0d", shared_occ, m_sh_hist));
    end
    for (int p = 0; p < 2; p++) begin
      if (ev_drop[p] != m_drop_q[p]) begin
        fail($sformatf("port %0d drop %0d, model %0d", p, ev_drop[p], m_drop_q[p]));
      end
      if (ev_nocredit[p] != m_nocredit_q[p]) begin
        fail($sformatf("port %0d no-credit event %0d, model %0d", p, ev_nocredit[p], m_nocredit_q[p]));
      end
      for (int c = 0; c < 8; c++) begin
        if (((p == 0) ? pfc_xoff0[c] : pfc_xoff1[c]) != m_xoff_q[p][c]) begin
          fail($sformatf("pfc_xoff%0d[%0d] %0d, model %0d", p, c, (p == 0) ? pfc_xoff0[c] : pfc_xoff1[c], m_xoff_q[p][c]));
        end
      end
    end

    // state at the start of this cycle, shown in the next
    m_ll_hist = m_ll;
    m_ly_hist = m_ly;
    m_sh_hist = max0(m_ll - ll_lim) + max0(m_ly - ly_lim);

    // XOFF from the state now and the pool condition of the last cycle
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 8; c++) begin
        if (!mask_h[c]) begin
          m_xoff_q[p][c] = 1'b0;
        end else if (m_pc[p][c] >= int'(xoff_h) || (m_pool_q && m_pc[p][c] != 0)) begin
          xoff_rises = xoff_rises + int'(!m_xoff_q[p][c]);
          m_xoff_q[p][c] = 1'b1;
        end else if (m_pc[p][c] < int'(xon_h) && !m_pool_q) begin
          m_xoff_q[p][c] = 1'b0;
        end
      end
    end
    borrow   = max0(m_ly - ly_lim);
    pool     = m_ll >= ll_lim + sh_lim - borrow;
    m_pool_q = pool;
    pool_cycles = pool_cycles + int'(pool);

    // cells, port 0 first; port 1 sees the charges of port 0
    ll_view = m_ll;
    ly_view = m_ly;
    ll_add  = 0;
    ly_add  = 0;
    ly_back = 0;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 8; c++) begin
        pc_add[p][c] = 0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      cell_t this_cell;
      this_cell        = reg_cell[p];
      drop_now[p] = 1'b0;
      m_nocredit_q[p] = this_cell.valid && !this_cell.credited;
      if (this_cell.valid && !this_cell.credited) begin
        bit sop;
        bit eop;
        sop = this_cell.num == 0;
        eop = int'(this_cell.num) + 1 == int'(this_cell.pkt.ncells);
        // a first cell without a credit drops its packet, a later one is lost alone
        if (sop) begin
          m_in_pkt[p] = !eop;
          m_keep[p]   = 1'b0;
          nocredit_first++;
        end else if (m_in_pkt[p]) begin
          if (m_keep[p]) begin
            lost_cells[p]++;
            if (eop) begin
              nocredit_last++;
            end else begin
              nocredit_middle++;
            end
            if (p == 0) begin
              expq0[$].lost[this_cell.num] = 1'b1;
            end else begin
              expq1[$].lost[this_cell.num] = 1'b1;
            end
            if (eop && !m_lossless[p]) begin
              ly_back = ly_back + m_rem[p];
            end
          end
          if (eop) begin
            m_in_pkt[p] = 1'b0;
          end
        end
      end
      if (this_cell.valid && this_cell.credited) begin
        bit sop;
        bit eop;
        sop = this_cell.num == 0;
        eop = int'(this_cell.num) + 1 == int'(this_cell.pkt.ncells);
        if (sop) begin
          bit      lossless;
          int      resv;
          expect_t e;
          lossless      = mask_h[this_cell.pkt.cls];
          m_lossless[p] = lossless;
          m_cls[p]      = int'(this_cell.pkt.cls);
          m_in_pkt[p]   = !eop;
          if (lossless) begin
            m_keep[p] = 1'b1;
            ll_add++;
            ll_view++;
            pc_add[p][m_cls[p]]++;
          end else begin
            if (this_cell.pkt.len == 0) begin
              resv = 144;
            end else begin
              resv = (int'(this_cell.pkt.len) + 63) / 64;
            end
            if (inject_name == "admission") begin
              resv = resv + 1;
            end
            m_keep[p] = max0(ll_view - ll_lim) + max0(ly_view + resv - ly_lim) <= sh_lim;
            if (p == 1 && m_keep[p] != (max0(m_ll - ll_lim) + max0(m_ly + resv - ly_lim) <= sh_lim)) begin
              order_cases++;
            end
            if (m_keep[p]) begin
              ly_add  = ly_add + (eop ? 1 : resv);
              ly_view = ly_view + (eop ? 1 : resv);
              m_rem[p] = resv - 1;
              admits[p]++;
            end else begin
              drop_now[p] = 1'b1;
              drops[p]++;
            end
          end
          if (m_keep[p]) begin
            e          = '0;
            e.pkt      = this_cell.pkt;
            e.lossless = lossless;
            if (p == 0) begin
              expq0.push_back(e);
            end else begin
              expq1.push_back(e);
            end
          end
        end else if (m_in_pkt[p]) begin
          if (m_keep[p]) begin
            if (m_lossless[p]) begin
              ll_add++;
              ll_view++;
              pc_add[p][m_cls[p]]++;
            end else if (m_rem[p] == 0) begin
              ly_add++;
              ly_view++;
            end else begin
              if (eop) begin
                ly_back = ly_back + m_rem[p] - 1;
              end
              m_rem[p]--;
            end
          end
          if (eop) begin
            m_in_pkt[p] = 1'b0;
          end
        end
      end
      m_drop_q[p] = drop_now[p];
    end

    // releases driven in the last cycle count now
    for (int e = 0; e < 2; e++) begin
      if (q_rel_valid[e]) begin
        if (q_rel_lossless[e]) begin
          ll_add--;
          pc_add[q_rel_in_port[e]][q_rel_cls[e]]--;
        end else begin
          ly_add--;
        end
      end
    end
    // a trim returns the packet's cells to the pool it was charged to and charges one lossy cell
    if (q_trim_valid) begin
      if (q_trim_lossless) begin
        ll_add = ll_add - int'(q_trim_count);
        pc_add[q_trim_in_port][q_trim_cls] = pc_add[q_trim_in_port][q_trim_cls] - int'(q_trim_count);
      end else begin
        ly_add = ly_add - int'(q_trim_count);
      end
      ly_add++;
    end
    q_rel_valid     = rel_valid;
    q_rel_lossless  = rel_lossless;
    q_rel_in_port   = rel_in_port;
    q_rel_cls       = rel_cls;
    q_trim_valid    = trim_rel_valid;
    q_trim_count    = trim_rel_count;
    q_trim_in_port  = trim_rel_in_port;
    q_trim_cls      = trim_rel_cls;
    q_trim_lossless = trim_rel_lossless;
    m_ll = m_ll + ll_add;
    m_ly = m_ly + ly_add - ly_back;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 8; c++) begin
        m_pc[p][c] = m_pc[p][c] + pc_add[p][c];
      end
    end

    // configuration as the DUT sees it: limits three cycles late, the rest one
    mask_h = cfg_lossless_mask;
    xoff_h = cfg_xoff_thresh;
    xon_h  = cfg_xon_thresh;
    cfg_ll_h[2] = cfg_ll_h[1];
    cfg_ly_h[2] = cfg_ly_h[1];
    cfg_sh_h[2] = cfg_sh_h[1];
    cfg_ll_h[1] = cfg_ll_h[0];
    cfg_ly_h[1] = cfg_ly_h[0];
    cfg_sh_h[1] = cfg_sh_h[0];
    cfg_ll_h[0] = int'(cfg_lossless_limit);
    cfg_ly_h[0] = int'(cfg_lossy_limit);
    cfg_sh_h[0] = int'(cfg_shared_limit);
  endtask

  // egress side: appends, checks and releases
  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] index;
    logic       lossless;
    logic       port;
    logic [2:0] cls;
    logic       release_pool;
    logic       trim;
    logic [7:0] trim_count;
    logic       trim_lossless;
    logic [31:0] due;
  } rel_t;

  rel_t relq[$];
  int   appended [2];
  int   released;
  int   home_cells;

  task automatic take_append(input int p);
    expect_t    e;
    desc_t      d;
    logic [9:0] addr [256];
    int         n;
    int         num;
    bit         trim;
    int         due;
    d = app_desc[p];
    if (p == 0) begin
      if (expq0.size() == 0) begin
        fail("port 0 append with no packet expected");
        return;
      end
      e = expq0.pop_front();
    end else begin
      if (expq1.size() == 0) begin
        fail("port 1 append with no packet expected");
        return;
      end
      e = expq1.pop_front();
    end
    appended[p]++;
    n = int'(e.pkt.ncells) - $countones(e.lost);

    // descriptor fields
    if (app_qid[p] != {e.pkt.dst, e.pkt.cls}) begin
      fail($sformatf("port %0d packet %0d qid %0h", p, e.pkt.id, app_qid[p]));
    end
    if (int'(d.count) != n || d.last_bytes != e.pkt.last_bytes || d.cls != e.pkt.cls || d.lossless != e.lossless || d.trimmed || d.in_port != 1'(p) || d.ipv4 != e.pkt.ipv4 || d.arrival != e.pkt.arrival || d.next != '0) begin
      fail($sformatf("port %0d packet %0d descriptor fields (count %0d of %0d)", p, e.pkt.id, d.count, e.pkt.ncells));
    end

    // walk the packet: cells 0..2 from the descriptor, then this_cell i+3 = link(i)
    addr[0] = app_head[p];
    addr[1] = d.cell1;
    addr[2] = d.cell2;
    num     = 0;
    for (int i = 0; i < n; i++) begin
      logic [1:0] b;
      logic [7:0] x;
      while (e.lost[num]) begin
        num++;
      end
      if (i >= 3) begin
        b = addr[i-3][9:8];
        x = addr[i-3][7:0];
        if (!link_ok[b][x]) begin
          fail($sformatf("port %0d packet %0d link of cell %0d not written at append", p, e.pkt.id, i - 3));
          return;
        end
        addr[i] = link_mem[b][x];
      end
      b = addr[i][9:8];
      x = addr[i][7:0];
      if (home_check) begin
        if (b[1] != e.pkt.dst) begin
          fail($sformatf("port %0d packet %0d cell %0d in bank %0d, outside the pair of egress %0d", p, e.pkt.id, i, b, e.pkt.dst));
        end
        home_cells++;
      end
      if (!written[b][x]) begin
        fail($sformatf("port %0d packet %0d cell %0d not written at append", p, e.pkt.id, i));
        return;
      end
      if (cell_mem[b][x] != pattern(p, e.pkt.id, 8'(num))) begin
        fail($sformatf("port %0d packet %0d cell %0d holds the wrong data", p, e.pkt.id, i));
        return;
      end
      num++;
    end

    // schedule the release: a trimmed packet frees cells 1.. at once and keeps this_cell 0
    trim = n >= 2 && (e.lossless || lossy_trim_rate > 0) && $urandom_range(99) < (e.lossless ? trim_rate : lossy_trim_rate);
    due  = cycle + $urandom_range(release_delay);
    for (int i = 0; i < n; i++) begin
      rel_t r;
      r.bank          = addr[i][9:8];
      r.index         = addr[i][7:0];
      r.lossless      = e.lossless && !trim;
      r.port          = 1'(p);
      r.cls           = e.pkt.cls;
      r.release_pool  = !(trim && i > 0);
      r.trim          = trim && i == 0;
      r.trim_count    = 8'(n);
      r.trim_lossless = e.lossless;
      r.due           = 32'(due);
      relq.push_back(r);
    end
  endtask

  // releases: two cells a cycle, one trim a cycle
  task automatic release_cycle();
    int         used;
    bit         trim_used;
    logic [1:0] rv;
    logic [1:0] rl;
    logic [1:0] rp;
    logic [1:0][2:0] rc;
    bit         tv;
    logic [7:0] tn;
    bit         tp;
    logic [2:0] tc;
    bit         tl;
    int         k;
    used      = 0;
    trim_used = 1'b0;
    rv = '0;
    rl = '0;
    rp = '0;
    rc = '0;
    tv = 1'b0;
    tn = '0;
    tp = 1'b0;
    tc = '0;
    tl = 1'b0;
    k  = 0;
    if (release_hold && trim_step) begin
      while (k < relq.size() && !tv) begin
        rel_t r;
        r = relq[k];
        if (r.trim) begin
          tv = 1'b1;
          tn = r.trim_count;
          tp = r.port;
          tc = r.cls;
          tl = r.trim_lossless;
          r.trim = 1'b0;
          relq[k] = r;
        end
        k++;
      end
    end
    while (k < relq.size() && used < 2) begin
      rel_t r;
      r = relq[k];
      if (int'(r.due) > cycle || release_hold) begin
        break;
      end
      if (r.trim) begin
        if (trim_used) begin
          break;
        end
        trim_used = 1'b1;
        tv = 1'b1;
        tn = r.trim_count;
        tp = r.port;
        tc = r.cls;
        tl = r.trim_lossless;
        r.trim = 1'b0;
        relq[k] = r;
        k++;
        continue;
      end
      if (free_req_n[r.bank] >= 64) begin
        break;
      end
      if (r.release_pool) begin
        rv[used] = 1'b1;
        rl[used] = r.lossless;
        rp[used] = r.port;
        rc[used] = r.cls;
        used++;
      end
      free_req[r.bank][free_req_n[r.bank]] = r.index;
      free_req_n[r.bank]++;
      released++;
      relq.delete(k);
    end
    rel_valid         <= rv;
    rel_lossless      <= rl;
    rel_in_port       <= rp;
    rel_cls           <= rc;
    trim_rel_valid    <= tv;
    trim_rel_count    <= tn;
    trim_rel_in_port  <= tp;
    trim_rel_cls      <= tc;
    trim_rel_lossless <= tl;
  endtask

  // main cycle
  bit   credit_pin [2];
  logic rst_q;
  int   loop_start;
  int   loop_cycles;
  int   loop_captures;

  always @(posedge clk) begin
    cycle++;

    // the MACs' credit counters and packets restart with the core reset
    if (!rst_n) begin
      credits[0]  = 0;
      credits[1]  = 0;
      cur_open[0] = 1'b0;
      cur_open[1] = 1'b0;
    end

    // banks follow the core reset one cycle late, as at the top
    if (!bank_rst_n) begin
      bank_reset();
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_cycle(b);
      end
    end
    bank_rst_n <= rst_n;

    // the stage loads every cycle, and its enables follow the core reset
    stage_en[0]    = rst_n ? {wr0_en[3:2], 2'b00} : 4'b0000;
    stage_en[1]    = rst_n ? {wr1_en[3:2], 2'b00} : 4'b0000;
    stage_index[0] = wr0_index;
    stage_index[1] = wr1_index;
    stage_tag[0]   = wr0_tag;
    stage_tag[1]   = wr1_tag;
    stage_data[0]  = wr0_data;
    stage_data[1]  = wr1_data;

    // credits only once every bank has primed, and within each port's share
    if (!rst_n) begin
      seen_all_full = 1'b0;
    end else if (alloc_count == {4{3'(AD)}}) begin
      seen_all_full = 1'b1;
    end
    if ((ig0_credit || ig1_credit) && !primed) begin
      fail("credit before the banks were primed");
    end

    // model and egress side, then the stimulus of the next cycle
    if (!rst_n || !rst_q) begin
      model_reset();
      relq.delete();
    end else begin
      model_cycle();
      for (int p = 0; p < 2; p++) begin
        if (app_valid[p] && app_ready[p]) begin
          take_append(p);
        end
      end
    end
    release_cycle();
    credit_pin[0] = ig0_credit && rst_n;
    credit_pin[1] = ig1_credit && rst_n;
    for (int p = 0; p < 2; p++) begin
      mac_settle(p, credit_pin[p]);
    end
    reg_cell[0] = rst_n ? pin_cell[0] : '0;
    reg_cell[1] = rst_n ? pin_cell[1] : '0;
    mac_cycle(0, credit_pin[0]);
    mac_cycle(1, credit_pin[1]);
    stray = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (credits[p] > CREDIT_CAP) begin
        fail($sformatf("port %0d holds %0d credits", p, credits[p]));
      end
    end
    app_ready[0] <= ($urandom_range(99) < ready_rate);
    app_ready[1] <= ($urandom_range(99) < ready_rate);
    rst_q <= rst_n;
    drain_once = 1'b0;
    trim_step  = 1'b0;
  end

  // phases
  task automatic settle(input int cycles_max);
    int waited;
    waited = 0;
    while ((expq0.size() != 0 || expq1.size() != 0 || relq.size() != 0 || cur_open[0] || cur_open[1] || free_req_n[0] + free_req_n[1] + free_req_n[2] + free_req_n[3] != 0) && waited < cycles_max) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic check_empty(input string phase);
    int held;
    if (expq0.size() != 0 || expq1.size() != 0) begin
      fail($sformatf("%s: %0d and %0d packets never appended", phase, expq0.size(), expq1.size()));
    end
    if (m_ll != 0 || m_ly != 0) begin
      fail($sformatf("%s: pools not empty after release (%0d, %0d)", phase, m_ll, m_ly));
    end
    held = 0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 256; i++) begin
        held = held + int'(given[b][i]);
      end
    end
    if (held != 0) begin
      fail($sformatf("%s: %0d cells still held", phase, held));
    end
  endtask

  task automatic set_traffic(input int rate, input int cells, input int reads, input int delay);
    mac_rate      = rate;
    max_cells     = cells;
    read_rate     = reads;
    release_delay = delay;
  endtask

  task automatic core_reset(input int cycles_low);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles_low) @(negedge clk);
    stray = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_primed();
    int waited;
    waited = 0;
    while (!primed && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!primed) begin
      fail("banks never primed");
    end
  endtask

  // measure writes a cycle over a window
  task automatic measure(input string label, input int window);
    int start_captures;
    start_captures = captures;
    repeat (window) @(posedge clk);
    $display("FIGURE %s %0.3f", label, real'(captures - start_captures) / real'(window));
  endtask

  // The per-class count has no port of its own, so it is read inside admission.
  function automatic int pc_count(input int port, input int cls);
    return int'(dut.u_admission.pc_occ[port][cls]);
  endfunction

  task automatic check_pools(input string label, input int lossless_cells, input int lossy_cells, input int port, input int class_cells);
    if (int'(lossless_occ) != lossless_cells || int'(lossy_occ) != lossy_cells || pc_count(port, 5) != class_cells || pfc_xoff0 != '0 || pfc_xoff1 != '0) begin
      fail($sformatf("%s: lossless_occ %0d, lossy_occ %0d, port %0d class 5 count %0d, XOFF %h %h, expected %0d, %0d, %0d and no XOFF",
                     label, lossless_occ, lossy_occ, port, pc_count(port, 5), pfc_xoff0, pfc_xoff1, lossless_cells, lossy_cells, class_cells));
    end
  endtask

  // four 6-cell packets of class 5 from one port, appended with their releases held
  task automatic send_held(input int port);
    int start;
    int waited;
    packet_budget[port]     = 4;
    packet_budget[1 - port] = 0;
    release_hold = 1'b1;
    start        = appended[port];
    waited       = 0;
    traffic_on   = 1'b1;
    while (appended[port] < start + 4 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    traffic_on = 1'b0;
    packet_budget[0] = -1;
    packet_budget[1] = -1;
    if (appended[port] < start + 4) begin
      fail($sformatf("port %0d appended %0d of 4 held packets", port, appended[port] - start));
    end
    repeat (10) @(posedge clk);
  endtask

  // Release the held trims one at a time. Each takes 6 cells from the pool that its packet was
  // charged to and charges one lossy cell, which the trimmed first cell releases when it leaves.
  task automatic trim_held(input int port, input bit lossless);
    int lossless_cells;
    int lossy_cells;
    int class_cells;
    for (int k = 0; k < 4; k++) begin
      lossless_cells = int'(lossless_occ);
      lossy_cells    = int'(lossy_occ);
      class_cells    = pc_count(port, 5);
      @(negedge clk);
      trim_step = 1'b1;
      repeat (6) @(posedge clk);
      if (lossless) begin
        check_pools($sformatf("trim %0d of a lossless packet", k), lossless_cells - 6, lossy_cells + 1, port, class_cells - 6);
      end else begin
        check_pools($sformatf("trim %0d of a packet charged lossy", k), lossless_cells, lossy_cells - 5, port, class_cells);
      end
    end
    release_hold = 1'b0;
    settle(20000);
    check_pools("after the trimmed cells left", 0, 0, port, 0);
    if (shared_occ != '0) begin
      fail($sformatf("shared_occ %0d after the trimmed cells left", shared_occ));
    end
  endtask

  initial begin
    int seed;
    errors = 0;
    cycle  = 0;
    // +test=NAME runs one phase, +inject=NAME breaks one thing on purpose
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("inject=%s", inject_name)) begin
      inject_name = "none";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // defaults
    traffic_on   = 1'b0;
    hold_drains  = 1'b0;
    drain_once   = 1'b0;
    drain_bank   = 0;
    one_dst      = 1'b0;
    release_hold = 1'b0;
    trim_step    = 1'b0;
    field_noise  = 1'b0;
    home_check   = 1'b0;
    packet_cls   = -1;
    packet_cells = 0;
    jumbo_rate   = 0;
    unknown_rate = 0;
    trim_rate    = 0;
    lossy_trim_rate = 0;
    ready_rate   = 90;
    link_stall   = 0;
    lossy_share  = -1;
    cheat_rate   = 0;
    cheat_once   = 1'b1;
    set_traffic(100, 4, 30, 40);
    nocredit_first  = 0;
    nocredit_middle = 0;
    nocredit_last   = 0;
    noisy_cells     = 0;
    noisy_dst       = 0;
    home_cells      = 0;
    for (int p = 0; p < 2; p++) begin
      cheats[p]       = 0;
      lost_cells[p]   = 0;
      cur_cheated[p]  = 1'b0;
      credits[p]      = 0;
      next_id[p]      = 0;
      cur_open[p]     = 1'b0;
      pin_cell[p]     = '0;
      reg_cell[p]     = '0;
      in_valid[p]     = 1'b0;
      in_data[p]      = '0;
      in_meta[p]      = '0;
      appended[p]     = 0;
      drops[p]        = 0;
      admits[p]       = 0;
      sent_cells[p]   = 0;
      credit_total[p] = 0;
      packet_budget[p] = -1;
    end
    captures           = 0;
    order_cases        = 0;
    pool_cycles        = 0;
    xoff_rises         = 0;
    released           = 0;
    app_ready          = '0;
    rel_valid          = '0;
    rel_lossless       = '0;
    rel_in_port        = '0;
    rel_cls            = '0;
    trim_rel_valid     = 1'b0;
    trim_rel_count     = '0;
    trim_rel_in_port   = 1'b0;
    trim_rel_cls       = '0;
    trim_rel_lossless  = 1'b0;
    cfg_lossless_mask  = 8'h0f;
    cfg_lossless_limit = 11'd384;
    cfg_lossy_limit    = 11'd384;
    cfg_shared_limit   = 11'd128;
    cfg_xoff_thresh    = 11'd40;
    cfg_xon_thresh     = 11'd24;
    for (int i = 0; i < 3; i++) begin
      cfg_ll_h[i] = 384;
      cfg_ly_h[i] = 384;
      cfg_sh_h[i] = 128;
    end
    mask_h = 8'h0f;
    xoff_h = 11'd40;
    xon_h  = 11'd24;
    bank_rst_n = 1'b0;
    rst_q      = 1'b0;
    rst_n      = 1'b0;
    bank_reset();
    model_reset();
    stray      = 1'b0;

    // cells in the first cycle after reset hold no credit and are dropped and counted
    core_reset(4);
    wait_primed();
    if (!seen_all_full) begin
      fail("primed before every bank had filled its index queue");
    end

    // mixed traffic with reads, trims and random destinations
    if (phase_on("mixed")) begin
      $display("phase mixed");
      set_traffic(85, 12, 35, 60);
      trim_rate  = 30;
      jumbo_rate = 2;
      traffic_on = 1'b1;
      repeat (6000) @(posedge clk);
      traffic_on = 1'b0;
      settle(20000);
      check_empty("mixed");
    end

    // write throughput with both ports at line rate
    if (phase_on("throughput")) begin
      $display("phase throughput");
      set_traffic(100, 2, 0, 4);
      trim_rate  = 0;
      jumbo_rate = 0;
      traffic_on = 1'b1;
      repeat (500) @(posedge clk);
      measure("writes_per_cycle_no_reads", 4000);
      read_rate = 45;
      repeat (200) @(posedge clk);
      measure("writes_per_cycle_reads_45", 4000);
      traffic_on = 1'b0;
      settle(20000);
      check_empty("throughput");
    end

    // admission under pressure: small pools, jumbo and unknown-length lossy packets
    if (phase_on("admission")) begin
      $display("phase admission");
      @(negedge clk);
      cfg_lossless_limit = 11'd96;
      cfg_lossy_limit    = 11'd48;
      cfg_shared_limit   = 11'd32;
      cfg_xoff_thresh    = 11'd8;
      cfg_xon_thresh     = 11'd4;
      repeat (10) @(posedge clk);

      // mostly lossy: the lossy pool sits at its limit and decisions are marginal
      set_traffic(90, 3, 20, 120);
      lossy_share  = 85;
      jumbo_rate   = 3;
      unknown_rate = 20;
      trim_rate    = 20;
      traffic_on   = 1'b1;
      repeat (5000) @(posedge clk);

      // single-cell lossy packets at a full pool: each release frees one cell for both ports
      set_traffic(90, 1, 20, 100);
      lossy_share  = 100;
      jumbo_rate   = 0;
      unknown_rate = 0;
      repeat (1500) @(posedge clk);

      // mostly lossless and slow to leave: the lossless pool fills past its share
      max_cells     = 6;
      lossy_share   = 15;
      jumbo_rate    = 0;
      release_delay = 500;
      repeat (3000) @(posedge clk);
      traffic_on = 1'b0;
      settle(40000);
      check_empty("admission");
      $display("admission: port 0 %0d admitted %0d dropped, port 1 %0d admitted %0d dropped, %0d decided by the charge of port 0, %0d cycles pool full, %0d XOFF rises", admits[0], drops[0], admits[1], drops[1], order_cases, pool_cycles, xoff_rises);
      if (drops[0] + drops[1] == 0 || admits[0] + admits[1] == 0 || order_cases == 0 || pool_cycles == 0 || xoff_rises == 0) begin
        fail("admission phase missed a case: drops, admissions, port order, pool full or XOFF");
      end
      @(negedge clk);
      cfg_lossless_limit = 11'd384;
      cfg_lossy_limit    = 11'd384;
      cfg_shared_limit   = 11'd128;
      cfg_xoff_thresh    = 11'd40;
      cfg_xon_thresh     = 11'd24;
      lossy_share  = -1;
      jumbo_rate   = 0;
      unknown_rate = 0;
      repeat (10) @(posedge clk);
    end

    // credit loop: hold every drain until the credits run out, then let one entry go
    if (phase_on("loop")) begin
      $display("phase loop");
      set_traffic(100, 1, 0, 20);
      one_dst     = 1'b1;
      hold_drains = 1'b1;
      traffic_on  = 1'b1;
      repeat (200) @(posedge clk);
      loop_captures = captures;
      repeat (20) @(posedge clk);
      if (captures != loop_captures || credits[0] != 0 || credits[1] != 0) begin
        fail("loop: credits did not run out with every drain held");
      end
      for (int b = 0; b < 4; b++) begin
        @(negedge clk);
        drain_bank = b;
        drain_once = 1'b1;
        loop_start = cycle + 1;
        loop_captures = captures;
        while (captures == loop_captures && cycle < loop_start + 20) begin
          @(posedge clk);
        end
        // banks 2 and 3 capture a cycle later, behind the write stage
        loop_cycles = capture_cycle - loop_start;
        $display("FIGURE credit_loop_cycles_bank%0d %0d", b, loop_cycles);
        if (loop_cycles != ((b >= 2) ? 6 : 5)) begin
          fail($sformatf("credit loop of %0d cycles through bank %0d", loop_cycles, b));
        end
        repeat (10) @(posedge clk);
      end
      traffic_on  = 1'b0;
      hold_drains = 1'b0;
      one_dst     = 1'b0;
      set_traffic(100, 4, 30, 40);
      settle(20000);
      check_empty("loop");
    end

    // every cell in use: credits must stop with nothing lost, then everything drains
    if (phase_on("full")) begin
      int held;
      $display("phase full");
      set_traffic(100, 6, 30, 10);
      one_dst      = 1'b1;
      release_hold = 1'b1;
      traffic_on   = 1'b1;
      repeat (3000) @(posedge clk);
      loop_captures = captures;
      repeat (200) @(posedge clk);
      held = 0;
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 256; i++) begin
          held = held + int'(given[b][i]);
        end
      end
      $display("full: %0d cells held, %0d captures in the last 200 cycles", held, captures - loop_captures);
      if (held != 1024 || captures != loop_captures) begin
        fail("full: the buffer did not fill, or cells were taken beyond it");
      end
      traffic_on   = 1'b0;
      release_hold = 1'b0;
      one_dst      = 1'b0;
      settle(40000);
      check_empty("full");
    end

    // cells without a credit: a first cell drops its packet, a later one is lost alone and a
    // last one still closes the packet, so the port goes on appending
    if (phase_on("nocredit")) begin
      $display("phase nocredit");
      set_traffic(100, 6, 85, 40);
      cheat_rate = 10;
      traffic_on = 1'b1;
      repeat (5000) @(posedge clk);
      traffic_on = 1'b0;
      cheat_rate = 0;
      settle(20000);
      check_empty("nocredit");

      // At the end of traffic, with every drain held until the credits are gone, each MAC
      // sends the rest of its packet without credits. Its last cell must still close it.
      directed = 0;
      for (int round = 0; round < 4; round++) begin
        set_traffic(100, 5, 0, 10);
        hold_drains = 1'b1;
        traffic_on  = 1'b1;
        repeat (60) @(posedge clk);
        traffic_on  = 1'b0;
        repeat (10) @(posedge clk);
        directed = directed + int'(cur_open[0]) + int'(cur_open[1]);
        cheat_rate = 100;
        cheat_once = 1'b0;
        repeat (10) @(posedge clk);
        cheat_rate  = 0;
        cheat_once  = 1'b1;
        hold_drains = 1'b0;
        settle(20000);
        check_empty("nocredit, last cells without credits");
      end
      $display("nocredit: %0d packets ended without credits at the end of traffic", directed);
      $display("nocredit: %0d and %0d cells sent without a credit, %0d first cells, %0d middle and %0d last cells lost", cheats[0], cheats[1], nocredit_first, nocredit_middle, nocredit_last);
      if (nocredit_first == 0 || nocredit_middle == 0 || nocredit_last == 0 || directed == 0) begin
        fail("nocredit phase missed a case: first, middle or last cell without a credit");
      end
      set_traffic(100, 4, 30, 40);
    end

    // With nothing sent, each port fills up to its share, and all ports together to the
    // usable entries.
    if (phase_on("idle")) begin
      int idle_total;
      $display("phase idle");
      traffic_on = 1'b0;
      settle(20000);
      repeat (100) @(posedge clk);
      idle_total = (2 * CREDIT_CAP < 4 * ((AD < WBD) ? AD : WBD)) ? 2 * CREDIT_CAP : 4 * ((AD < WBD) ? AD : WBD);
      $display("FIGURE idle_credits_port0 %0d", credits[0]);
      $display("FIGURE idle_credits_port1 %0d", credits[1]);
      if (credits[0] + credits[1] != idle_total || credits[0] > CREDIT_CAP || credits[1] > CREDIT_CAP) begin
        fail($sformatf("idle: %0d and %0d credits, expected %0d in all and at most %0d a port", credits[0], credits[1], idle_total, CREDIT_CAP));
      end
    end

    // core reset in mid-traffic, then traffic again
    if (phase_on("reset")) begin
      $display("phase reset");
      set_traffic(90, 8, 30, 50);
      traffic_on = 1'b1;
      repeat (1500) @(posedge clk);
      core_reset(3);
      wait_primed();
      repeat (2000) @(posedge clk);
      traffic_on = 1'b0;
      settle(20000);
      check_empty("reset");
    end

    // Later cells carry random values in the fields that the block reads from a first cell
    // alone. Without reads every bank drains a cell a cycle, so the home pair always has room
    // and every cell must land there. The descriptor checks cover the other fields.
    if (phase_on("fields")) begin
      $display("phase fields");
      set_traffic(70, 8, 0, 40);
      trim_rate   = 20;
      field_noise = 1'b1;
      home_check  = 1'b1;
      traffic_on  = 1'b1;
      repeat (4000) @(posedge clk);
      traffic_on = 1'b0;
      settle(20000);
      check_empty("fields");
      $display("fields: %0d later cells with random fields, %0d of them naming the other egress, %0d cells found in their home pair", noisy_cells, noisy_dst, home_cells);
      if (noisy_dst == 0 || home_cells == 0) begin
        fail("fields phase missed a case: later cells naming the other egress");
      end
      field_noise = 1'b0;
      home_check  = 1'b0;
      trim_rate   = 0;
      set_traffic(100, 4, 30, 40);
    end

    // Class 5 is lossy at reset, so port 0's packets are charged to the lossy pool. The class is
    // then made lossless, as the trim unit needs, and each trim must return its cells to the
    // lossy pool. Port 1's packets, admitted after the change, are lossless.
    if (phase_on("trim")) begin
      $display("phase trim");
      core_reset(4);
      wait_primed();
      set_traffic(100, 6, 0, 10);
      packet_cls      = 5;
      packet_cells    = 6;
      trim_rate       = 100;
      lossy_trim_rate = 100;
      send_held(0);
      check_pools("four lossy packets admitted", 0, 24, 0, 0);
      @(negedge clk);
      cfg_lossless_mask = 8'h2f;
      repeat (10) @(posedge clk);
      trim_held(0, 1'b0);

      send_held(1);
      check_pools("four lossless packets admitted", 24, 0, 1, 24);
      trim_held(1, 1'b1);

      @(negedge clk);
      cfg_lossless_mask = 8'h0f;
      packet_cls      = -1;
      packet_cells    = 0;
      trim_rate       = 0;
      lossy_trim_rate = 0;
      repeat (10) @(posedge clk);
      check_empty("trim");
      set_traffic(100, 4, 30, 40);
    end

    $display("cells sent %0d %0d, appended %0d %0d, released %0d", sent_cells[0], sent_cells[1], appended[0], appended[1], released);
    if (sent_cells[0] + sent_cells[1] != 0 && (appended[0] == 0 || appended[1] == 0)) begin
      fail("no packets appended");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200000);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
