// Deming-BM packet buffer of one 800G pipe. Two ingress ports write 64-byte cells into four bank
// partitions, and two egress ports read them back on the egress scheduler's requests. The top holds
// admission, steering, the queue manager, trimming, the egress muxes and the AHB registers.
module dbm_top
  import dbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // ingress ports
  input  logic         ig0_valid,
  input  logic [511:0] ig0_data,
  input  logic [63:0]  ig0_meta,
  output logic         ig0_credit,
  input  logic         ig1_valid,
  input  logic [511:0] ig1_data,
  input  logic [63:0]  ig1_meta,
  output logic         ig1_credit,

  // egress ports
  output logic         eg0_valid,
  output logic [511:0] eg0_data,
  output logic [63:0]  eg0_meta,
  output logic         eg1_valid,
  output logic [511:0] eg1_data,
  output logic [63:0]  eg1_meta,

  // egress scheduler
  input  logic         sch0_deq_valid,
  input  logic [2:0]   sch0_deq_qid,
  output logic         sch0_deq_ready,
  output logic         sch0_deq_empty,
  input  logic         sch1_deq_valid,
  input  logic [2:0]   sch1_deq_qid,
  output logic         sch1_deq_ready,
  output logic         sch1_deq_empty,
  output logic [15:0]  sch_qstat_nonempty,

  // priority flow control
  output logic [7:0]   pfc_xoff0,
  output logic [7:0]   pfc_xoff1,
  input  logic [7:0]   pfc_pause0,
  input  logic [7:0]   pfc_pause1,

  // AHB-Lite slave on hclk
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ahb_rst_n;
  logic xing_rst_n;

  dbm_reset_sync u_rst_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  dbm_reset_sync u_rst_ahb (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .test_mode   (test_mode),
    .rst_n       (ahb_rst_n)
  );

  dbm_reset_sync u_rst_xing (
    .clk         (clk),
    .rst_async_n (hresetn),
    .test_mode   (test_mode),
    .rst_n       (xing_rst_n)
  );

  // bank status
  logic [NUM_BANKS-1:0][ALLOC_DEPTH*INDEX_BITS-1:0] alloc_index;
  logic [NUM_BANKS-1:0][2:0]                        alloc_count;
  logic [NUM_BANKS-1:0][8:0]                        alloc_free;
  logic [NUM_BANKS-1:0][2:0]                        wb_free;
  logic [NUM_BANKS-1:0]                             rd_block;
  logic [NUM_BANKS-1:0]                             wr_done;
  logic [NUM_BANKS-1:0]                             wr_done_port;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]               wr_done_tag;
  logic [NUM_BANKS-1:0]                             lk_done;
  logic [NUM_BANKS-1:0]                             lk_done_port;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]               lk_done_tag;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]              rd_link;
  logic [NUM_BANKS-1:0][CELL_BITS-1:0]              rd_data;

  // write buses
  logic [NUM_BANKS-1:0]  wr0_en;
  logic [INDEX_BITS-1:0] wr0_index;
  logic [TAG_BITS-1:0]   wr0_tag;
  logic [CELL_BITS-1:0]  wr0_data;
  logic [NUM_BANKS-1:0]  wr1_en;
  logic [INDEX_BITS-1:0] wr1_index;
  logic [TAG_BITS-1:0]   wr1_tag;
  logic [CELL_BITS-1:0]  wr1_data;

  // write buses of the far banks 2 and 3, a cycle later from the stage
  logic [1:0]            far_wr0_en;
  logic [INDEX_BITS-1:0] far_wr0_index;
  logic [TAG_BITS-1:0]   far_wr0_tag;
  logic [CELL_BITS-1:0]  far_wr0_data;
  logic [1:0]            far_wr1_en;
  logic [INDEX_BITS-1:0] far_wr1_index;
  logic [TAG_BITS-1:0]   far_wr1_tag;
  logic [CELL_BITS-1:0]  far_wr1_data;
  logic [1:0]            far_lk0_en;
  logic [INDEX_BITS-1:0] far_lk0_index;
  logic [ADDR_BITS-1:0]  far_lk0_link;
  logic [TAG_BITS-1:0]   far_lk0_tag;
  logic [1:0]            far_lk1_en;
  logic [INDEX_BITS-1:0] far_lk1_index;
  logic [ADDR_BITS-1:0]  far_lk1_link;
  logic [TAG_BITS-1:0]   far_lk1_tag;

  // link writes
  logic [NUM_BANKS-1:0]  lk0_en;
  logic [INDEX_BITS-1:0] lk0_index;
  logic [ADDR_BITS-1:0]  lk0_link;
  logic [TAG_BITS-1:0]   lk0_tag;
  logic [NUM_BANKS-1:0]  lk1_en;
  logic [INDEX_BITS-1:0] lk1_index;
  logic [ADDR_BITS-1:0]  lk1_link;
  logic [TAG_BITS-1:0]   lk1_tag;

  // read commands
  logic [NUM_BANKS-1:0]                  rd_en;
  logic [NUM_BANKS-1:0]                  rd_link_en;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0]  rd_index;
  logic [NUM_BANKS-1:0]                  rd_free;
  logic [NUM_BANKS-1:0]                  rd_rewrite;

  // appends and pops
  logic [2:0]                  app_valid;
  logic [2:0]                  app_ready;
  logic [2:0][3:0]             app_qid;
  logic [2:0][ADDR_BITS-1:0]   app_head;
  desc_t [2:0]                 app_desc;
  logic [2:0]                  pop_valid;
  logic [2:0][3:0]             pop_qid;
  logic [2:0]                  pop_grant;
  logic [2:0]                  pop_resp_valid;
  logic [2:0]                  pop_resp_empty;
  logic [2:0][ADDR_BITS-1:0]   pop_resp_head;
  desc_t [2:0]                 pop_resp_desc;
  logic [NUM_QUEUES-1:0]       nonempty;

  // releases
  logic [1:0]            rel_valid;
  logic [1:0]            rel_lossless;
  logic [1:0]            rel_in_port;
  logic [1:0][2:0]       rel_cls;
  logic                  trim_rel_valid;
  logic [COUNT_BITS-1:0] trim_rel_count;
  logic                  trim_rel_in_port;
  logic [2:0]            trim_rel_cls;
  logic                  trim_rel_lossless;

  // trim link reads and frees
  logic                  trim_req_valid;
  logic [1:0]            trim_req_bank;
  logic [INDEX_BITS-1:0] trim_req_index;
  logic                  trim_req_link;
  logic                  trim_req_free;
  logic                  trim_req_grant;
  logic [NUM_BANKS-1:0]  read_busy;

  // configuration and status
  logic [7:0]           cfg_lossless_mask;
  logic [POOL_BITS-1:0] cfg_lossless_limit;
  logic [POOL_BITS-1:0] cfg_lossy_limit;
  logic [POOL_BITS-1:0] cfg_shared_limit;
  logic [POOL_BITS-1:0] cfg_xoff_thresh;
  logic [POOL_BITS-1:0] cfg_xon_thresh;
  logic                 cfg_trim_enable;
  logic [2:0]           cfg_trim_class;
  logic [5:0]           cfg_trim_dscp;
  logic [15:0]          cfg_trim_timeout;
  logic                 primed;
  logic [POOL_BITS-1:0] lossless_occ;
  logic [POOL_BITS-1:0] lossy_occ;
  logic [POOL_BITS-1:0] shared_occ;
  logic [1:0]           ev_drop;
  logic [1:0]           ev_nocredit;
  logic                 ev_trim;

  // ingress, admission and steering
  dbm_ingress u_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .in0_valid          (ig0_valid),
    .in0_data           (ig0_data),
    .in0_meta           (ig0_meta),
    .in1_valid          (ig1_valid),
    .in1_data           (ig1_data),
    .in1_meta           (ig1_meta),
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
    .app_valid          (app_valid[1:0]),
    .app_ready          (app_ready[1:0]),
    .app_qid            (app_qid[1:0]),
    .app_head           (app_head[1:0]),
    .app_desc           (app_desc[1:0]),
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

  // queue manager
  dbm_qmgr u_qmgr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  assign sch_qstat_nonempty = nonempty;

  // trim
  dbm_trim u_trim (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pfc_pause         ({pfc_pause1, pfc_pause0}),
    .nonempty          (nonempty),
    .cfg_lossless_mask (cfg_lossless_mask),
    .cfg_trim_enable   (cfg_trim_enable),
    .cfg_trim_class    (cfg_trim_class),
    .cfg_trim_timeout  (cfg_trim_timeout),
    .pop_valid         (pop_valid[2]),
    .pop_qid           (pop_qid[2]),
    .pop_grant         (pop_grant[2]),
    .pop_resp_valid    (pop_resp_valid[2]),
    .pop_resp_empty    (pop_resp_empty[2]),
    .pop_resp_head     (pop_resp_head[2]),
    .pop_resp_desc     (pop_resp_desc[2]),
    .app_valid         (app_valid[2]),
    .app_ready         (app_ready[2]),
    .app_qid           (app_qid[2]),
    .app_head          (app_head[2]),
    .app_desc          (app_desc[2]),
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

  // dequeue, read issue and egress
  dbm_read u_read (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sch0_deq_valid (sch0_deq_valid),
    .sch0_deq_qid   (sch0_deq_qid),
    .sch0_deq_ready (sch0_deq_ready),
    .sch0_deq_empty (sch0_deq_empty),
    .sch1_deq_valid (sch1_deq_valid),
    .sch1_deq_qid   (sch1_deq_qid),
    .sch1_deq_ready (sch1_deq_ready),
    .sch1_deq_empty (sch1_deq_empty),
    .pop_valid      (pop_valid[1:0]),
    .pop_qid        (pop_qid[1:0]),
    .pop_grant      (pop_grant[1:0]),
    .pop_resp_valid (pop_resp_valid[1:0]),
    .pop_resp_empty (pop_resp_empty[1:0]),
    .pop_resp_head  (pop_resp_head[1:0]),
    .pop_resp_desc  (pop_resp_desc[1:0]),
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
    .eg0_valid      (eg0_valid),
    .eg0_data       (eg0_data),
    .eg0_meta       (eg0_meta),
    .eg1_valid      (eg1_valid),
    .eg1_data       (eg1_data),
    .eg1_meta       (eg1_meta)
  );

  // AHB slave, crossing and registers
  dbm_regs u_regs (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .xing_rst_n         (xing_rst_n),
    .hclk               (hclk),
    .ahb_rst_n          (ahb_rst_n),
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
    .primed             (primed),
    .lossless_occ       (lossless_occ),
    .lossy_occ          (lossy_occ),
    .shared_occ         (shared_occ),
    .ev_drop            (ev_drop),
    .ev_nocredit        (ev_nocredit),
    .ev_trim            (ev_trim),
    .cfg_lossless_mask  (cfg_lossless_mask),
    .cfg_lossless_limit (cfg_lossless_limit),
    .cfg_lossy_limit    (cfg_lossy_limit),
    .cfg_shared_limit   (cfg_shared_limit),
    .cfg_xoff_thresh    (cfg_xoff_thresh),
    .cfg_xon_thresh     (cfg_xon_thresh),
    .cfg_trim_enable    (cfg_trim_enable),
    .cfg_trim_class     (cfg_trim_class),
    .cfg_trim_dscp      (cfg_trim_dscp),
    .cfg_trim_timeout   (cfg_trim_timeout)
  );

  // write stage for the far banks
  dbm_wr_stage u_wr_stage (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in0_en       (wr0_en[3:2]),
    .in0_index    (wr0_index),
    .in0_tag      (wr0_tag),
    .in0_data     (wr0_data),
    .in1_en       (wr1_en[3:2]),
    .in1_index    (wr1_index),
    .in1_tag      (wr1_tag),
    .in1_data     (wr1_data),
    .in_lk0_en    (lk0_en[3:2]),
    .in_lk0_index (lk0_index),
    .in_lk0_link  (lk0_link),
    .in_lk0_tag   (lk0_tag),
    .in_lk1_en    (lk1_en[3:2]),
    .in_lk1_index (lk1_index),
    .in_lk1_link  (lk1_link),
    .in_lk1_tag   (lk1_tag),
    .wr0_en       (far_wr0_en),
    .wr0_index    (far_wr0_index),
    .wr0_tag      (far_wr0_tag),
    .wr0_data     (far_wr0_data),
    .wr1_en       (far_wr1_en),
    .wr1_index    (far_wr1_index),
    .wr1_tag      (far_wr1_tag),
    .wr1_data     (far_wr1_data),
    .lk0_en       (far_lk0_en),
    .lk0_index    (far_lk0_index),
    .lk0_link     (far_lk0_link),
    .lk0_tag      (far_lk0_tag),
    .lk1_en       (far_lk1_en),
    .lk1_index    (far_lk1_index),
    .lk1_link     (far_lk1_link),
    .lk1_tag      (far_lk1_tag)
  );

  // bank partitions
  logic [NUM_BANKS-1:0]      bank_rst_n;
  logic [NUM_BANKS-1:0][5:0] bank_trim_dscp;
  logic [NUM_BANKS:0][7:0]   bank_scan;

  // One reset and one trim codepoint register per bank, so that the wire to the far banks gets a
  // cycle of its own.
  always_ff @(posedge clk) begin
    bank_rst_n     <= {NUM_BANKS{core_rst_n}};
    bank_trim_dscp <= {NUM_BANKS{cfg_trim_dscp}};
  end

  assign bank_scan[0] = scan_in[7:0];

  dbm_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (bank_scan[0]),
    .scan_out      (bank_scan[1]),
    .cfg_trim_dscp (bank_trim_dscp[0]),
    .wr0_en        (wr0_en[0]),
    .wr0_index     (wr0_index),
    .wr0_tag       (wr0_tag),
    .wr0_data      (wr0_data),
    .wr1_en        (wr1_en[0]),
    .wr1_index     (wr1_index),
    .wr1_tag       (wr1_tag),
    .wr1_data      (wr1_data),
    .wr_done       (wr_done[0]),
    .wr_done_port  (wr_done_port[0]),
    .wr_done_tag   (wr_done_tag[0]),
    .wb_free       (wb_free[0]),
    .rd_block      (rd_block[0]),
    .lk0_en        (lk0_en[0]),
    .lk0_index     (lk0_index),
    .lk0_link      (lk0_link),
    .lk0_tag       (lk0_tag),
    .lk1_en        (lk1_en[0]),
    .lk1_index     (lk1_index),
    .lk1_link      (lk1_link),
    .lk1_tag       (lk1_tag),
    .lk_done       (lk_done[0]),
    .lk_done_port  (lk_done_port[0]),
    .lk_done_tag   (lk_done_tag[0]),
    .alloc_index   (alloc_index[0]),
    .alloc_count   (alloc_count[0]),
    .alloc_free    (alloc_free[0]),
    .rd_en         (rd_en[0]),
    .rd_link_en    (rd_link_en[0]),
    .rd_index      (rd_index[0]),
    .rd_free       (rd_free[0]),
    .rd_rewrite    (rd_rewrite[0]),
    .rd_link       (rd_link[0]),
    .rd_data       (rd_data[0])
  );

  dbm_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (bank_scan[1]),
    .scan_out      (bank_scan[2]),
    .cfg_trim_dscp (bank_trim_dscp[1]),
    .wr0_en        (wr0_en[1]),
    .wr0_index     (wr0_index),
    .wr0_tag       (wr0_tag),
    .wr0_data      (wr0_data),
    .wr1_en        (wr1_en[1]),
    .wr1_index     (wr1_index),
    .wr1_tag       (wr1_tag),
    .wr1_data      (wr1_data),
    .wr_done       (wr_done[1]),
    .wr_done_port  (wr_done_port[1]),
    .wr_done_tag   (wr_done_tag[1]),
    .wb_free       (wb_free[1]),
    .rd_block      (rd_block[1]),
    .lk0_en        (lk0_en[1]),
    .lk0_index     (lk0_index),
    .lk0_link      (lk0_link),
    .lk0_tag       (lk0_tag),
    .lk1_en        (lk1_en[1]),
    .lk1_index     (lk1_index),
    .lk1_link      (lk1_link),
    .lk1_tag       (lk1_tag),
    .lk_done       (lk_done[1]),
    .lk_done_port  (lk_done_port[1]),
    .lk_done_tag   (lk_done_tag[1]),
    .alloc_index   (alloc_index[1]),
    .alloc_count   (alloc_count[1]),
    .alloc_free    (alloc_free[1]),
    .rd_en         (rd_en[1]),
    .rd_link_en    (rd_link_en[1]),
    .rd_index      (rd_index[1]),
    .rd_free       (rd_free[1]),
    .rd_rewrite    (rd_rewrite[1]),
    .rd_link       (rd_link[1]),
    .rd_data       (rd_data[1])
  );

  dbm_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (bank_scan[2]),
    .scan_out      (bank_scan[3]),
    .cfg_trim_dscp (bank_trim_dscp[2]),
    .wr0_en        (far_wr0_en[0]),
    .wr0_index     (far_wr0_index),
    .wr0_tag       (far_wr0_tag),
    .wr0_data      (far_wr0_data),
    .wr1_en        (far_wr1_en[0]),
    .wr1_index     (far_wr1_index),
    .wr1_tag       (far_wr1_tag),
    .wr1_data      (far_wr1_data),
    .wr_done       (wr_done[2]),
    .wr_done_port  (wr_done_port[2]),
    .wr_done_tag   (wr_done_tag[2]),
    .wb_free       (wb_free[2]),
    .rd_block      (rd_block[2]),
    .lk0_en        (far_lk0_en[0]),
    .lk0_index     (far_lk0_index),
    .lk0_link      (far_lk0_link),
    .lk0_tag       (far_lk0_tag),
    .lk1_en        (far_lk1_en[0]),
    .lk1_index     (far_lk1_index),
    .lk1_link      (far_lk1_link),
    .lk1_tag       (far_lk1_tag),
    .lk_done       (lk_done[2]),
    .lk_done_port  (lk_done_port[2]),
    .lk_done_tag   (lk_done_tag[2]),
    .alloc_index   (alloc_index[2]),
    .alloc_count   (alloc_count[2]),
    .alloc_free    (alloc_free[2]),
    .rd_en         (rd_en[2]),
    .rd_link_en    (rd_link_en[2]),
    .rd_index      (rd_index[2]),
    .rd_free       (rd_free[2]),
    .rd_rewrite    (rd_rewrite[2]),
    .rd_link       (rd_link[2]),
    .rd_data       (rd_data[2])
  );

  dbm_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (bank_scan[3]),
    .scan_out      (bank_scan[4]),
    .cfg_trim_dscp (bank_trim_dscp[3]),
    .wr0_en        (far_wr0_en[1]),
    .wr0_index     (far_wr0_index),
    .wr0_tag       (far_wr0_tag),
    .wr0_data      (far_wr0_data),
    .wr1_en        (far_wr1_en[1]),
    .wr1_index     (far_wr1_index),
    .wr1_tag       (far_wr1_tag),
    .wr1_data      (far_wr1_data),
    .wr_done       (wr_done[3]),
    .wr_done_port  (wr_done_port[3]),
    .wr_done_tag   (wr_done_tag[3]),
    .wb_free       (wb_free[3]),
    .rd_block      (rd_block[3]),
    .lk0_en        (far_lk0_en[1]),
    .lk0_index     (far_lk0_index),
    .lk0_link      (far_lk0_link),
    .lk0_tag       (far_lk0_tag),
    .lk1_en        (far_lk1_en[1]),
    .lk1_index     (far_lk1_index),
    .lk1_link      (far_lk1_link),
    .lk1_tag       (far_lk1_tag),
    .lk_done       (lk_done[3]),
    .lk_done_port  (lk_done_port[3]),
    .lk_done_tag   (lk_done_tag[3]),
    .alloc_index   (alloc_index[3]),
    .alloc_count   (alloc_count[3]),
    .alloc_free    (alloc_free[3]),
    .rd_en         (rd_en[3]),
    .rd_link_en    (rd_link_en[3]),
    .rd_index      (rd_index[3]),
    .rd_free       (rd_free[3]),
    .rd_rewrite    (rd_rewrite[3]),
    .rd_link       (rd_link[3]),
    .rd_data       (rd_data[3])
  );

  // chains are stitched after placement
  assign scan_out = {1'b0, bank_scan[NUM_BANKS]};

endmodule
