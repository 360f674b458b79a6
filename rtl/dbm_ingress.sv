// Ingress side: port registers, admission, write steering and credits, write trackers
module dbm_ingress
  import dbm_pkg::NUM_BANKS,
         dbm_pkg::ALLOC_DEPTH,
         dbm_pkg::INDEX_BITS,
         dbm_pkg::TAG_BITS,
         dbm_pkg::ADDR_BITS,
         dbm_pkg::CELL_BITS,
         dbm_pkg::META_BITS,
         dbm_pkg::COUNT_BITS,
         dbm_pkg::POOL_BITS,
         dbm_pkg::ig_meta_t,
         dbm_pkg::desc_t;
#(
  parameter int WB_DEPTH = dbm_pkg::WB_DEPTH
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // ingress pins
  input  logic                                      in0_valid,
  input  logic [CELL_BITS-1:0]                      in0_data,
  input  logic [META_BITS-1:0]                      in0_meta,
  input  logic                                      in1_valid,
  input  logic [CELL_BITS-1:0]                      in1_data,
  input  logic [META_BITS-1:0]                      in1_meta,
  output logic                                      ig0_credit,
  output logic                                      ig1_credit,
  output logic [7:0]                                pfc_xoff0,
  output logic [7:0]                                pfc_xoff1,

  // bank status
  input  logic [NUM_BANKS-1:0][ALLOC_DEPTH*INDEX_BITS-1:0] alloc_index,
  input  logic [NUM_BANKS-1:0][2:0]                 alloc_count,
  input  logic [NUM_BANKS-1:0][8:0]                 alloc_free,
  input  logic [NUM_BANKS-1:0][2:0]                 wb_free,
  input  logic [NUM_BANKS-1:0]                      wr_done,
  input  logic [NUM_BANKS-1:0]                      wr_done_port,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]        wr_done_tag,
  input  logic [NUM_BANKS-1:0]                      lk_done,
  input  logic [NUM_BANKS-1:0]                      lk_done_port,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]        lk_done_tag,
  input  logic [NUM_BANKS-1:0]                      read_busy,

  // write buses
  output logic [NUM_BANKS-1:0]                      wr0_en,
  output logic [INDEX_BITS-1:0]                     wr0_index,
  output logic [TAG_BITS-1:0]                       wr0_tag,
  output logic [CELL_BITS-1:0]                      wr0_data,
  output logic [NUM_BANKS-1:0]                      wr1_en,
  output logic [INDEX_BITS-1:0]                     wr1_index,
  output logic [TAG_BITS-1:0]                       wr1_tag,
  output logic [CELL_BITS-1:0]                      wr1_data,

  // link writes
  output logic [NUM_BANKS-1:0]                      lk0_en,
  output logic [INDEX_BITS-1:0]                     lk0_index,
  output logic [ADDR_BITS-1:0]                      lk0_link,
  output logic [TAG_BITS-1:0]                       lk0_tag,
  output logic [NUM_BANKS-1:0]                      lk1_en,
  output logic [INDEX_BITS-1:0]                     lk1_index,
  output logic [ADDR_BITS-1:0]                      lk1_link,
  output logic [TAG_BITS-1:0]                       lk1_tag,

  // appends to the queue manager
  output logic [1:0]                                app_valid,
  input  logic [1:0]                                app_ready,
  output logic [1:0][3:0]                           app_qid,
  output logic [1:0][ADDR_BITS-1:0]                 app_head,
  output desc_t [1:0]                               app_desc,

  // releases
  input  logic [1:0]                                rel_valid,
  input  logic [1:0]                                rel_lossless,
  input  logic [1:0]                                rel_in_port,
  input  logic [1:0][2:0]                           rel_cls,
  input  logic                                      trim_rel_valid,
  input  logic [COUNT_BITS-1:0]                     trim_rel_count,
  input  logic                                      trim_rel_in_port,
  input  logic [2:0]                                trim_rel_cls,
  input  logic                                      trim_rel_lossless,

  // configuration
  input  logic [7:0]                                cfg_lossless_mask,
  input  logic [POOL_BITS-1:0]                      cfg_lossless_limit,
  input  logic [POOL_BITS-1:0]                      cfg_lossy_limit,
  input  logic [POOL_BITS-1:0]                      cfg_shared_limit,
  input  logic [POOL_BITS-1:0]                      cfg_xoff_thresh,
  input  logic [POOL_BITS-1:0]                      cfg_xon_thresh,

  // status and events
  output logic                                      primed,
  output logic [POOL_BITS-1:0]                      lossless_occ,
  output logic [POOL_BITS-1:0]                      lossy_occ,
  output logic [POOL_BITS-1:0]                      shared_occ,
  output logic [1:0]                                ev_drop,
  output logic [1:0]                                ev_nocredit
);

  // A port keeps a tracker slot free for every credit it has out, and a slot is freed four
  // cycles after the last write of its packet, three cycles after that write's credit could
  // return, so one-cell packets at one a cycle need three slots beyond the port's credits. The
  // tracker holds the port's share of credits and four more, within the tags of the banks.
  localparam int SLOTS = (2 * WB_DEPTH + 4 < (1 << TAG_BITS)) ? 2 * WB_DEPTH + 4 : 1 << TAG_BITS;

  // ingress registers
  logic [1:0]                 cell_valid;
  logic [1:0][CELL_BITS-1:0]  cell_data_n;
  ig_meta_t [1:0]             cell_meta;

  dbm_ingress_port u_port0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in0_valid),
    .in_data  (in0_data),
    .in_meta  (in0_meta),
    .valid    (cell_valid[0]),
    .data_n   (cell_data_n[0]),
    .meta     (cell_meta[0])
  );

  dbm_ingress_port u_port1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in1_valid),
    .in_data  (in1_data),
    .in_meta  (in1_meta),
    .valid    (cell_valid[1]),
    .data_n   (cell_data_n[1]),
    .meta     (cell_meta[1])
  );

  // meta fields of the two cells
  // dst is read from a packet's first cell alone, and later cells are steered by the copy kept here.
  logic [1:0]       cell_sop;
  logic [1:0]       cell_eop;
  logic [1:0]       cell_dst;
  logic [1:0]       pkt_dst;
  logic [1:0][2:0]  cell_cls;
  logic [1:0][13:0] cell_len;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cell_sop[p] = cell_meta[p].sop;
      cell_eop[p] = cell_meta[p].eop;
      cell_dst[p] = cell_meta[p].sop ? cell_meta[p].dst : pkt_dst[p];
      cell_cls[p] = cell_meta[p].cls;
      cell_len[p] = cell_meta[p].pkt_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_dst <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (cell_valid[p] & cell_sop[p]) begin
          pkt_dst[p] <= cell_meta[p].dst;
        end
      end
    end
  end

  // admission
  logic [1:0] cons;
  logic [1:0] keep;
  logic [1:0] lossless;
  logic [1:0] pkt_open;

  dbm_admission u_admission (
    .clk                (clk),
    .rst_n              (rst_n),
    .valid              (cell_valid),
    .cons               (cons),
    .sop                (cell_sop),
    .eop                (cell_eop),
    .cls                (cell_cls),
    .pkt_len            (cell_len),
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
    .keep               (keep),
    .lossless           (lossless),
    .pkt_open           (pkt_open),
    .ev_drop            (ev_drop),
    .pfc_xoff0          (pfc_xoff0),
    .pfc_xoff1          (pfc_xoff1),
    .lossless_occ       (lossless_occ),
    .lossy_occ          (lossy_occ),
    .shared_occ         (shared_occ)
  );

  // steering, credits and link generation
  logic [1:0][COUNT_BITS-1:0]           cell_count;
  logic [1:0][TAG_BITS-1:0]             tag;
  logic [1:0][TAG_BITS:0]               slots_used;
  logic [1:0][2:0][ADDR_BITS-1:0]       wr_addr;
  logic [1:0][TAG_BITS-1:0]             wr_slot;
  logic [1:0][2:0]                      wr_position;
  logic [2*NUM_BANKS-1:0]               done_valid;
  logic [2*NUM_BANKS-1:0]               done_port;
  logic [2*NUM_BANKS-1:0][TAG_BITS-1:0] done_tag;

  dbm_steer #(
    .WB_DEPTH (WB_DEPTH),
    .SLOTS    (SLOTS)
  ) u_steer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (cell_valid),
    .sop          (cell_sop),
    .dst          (cell_dst),
    .data_n       (cell_data_n),
    .keep         (keep),
    .tag          (tag),
    .slots_used   (slots_used),
    .cons         (cons),
    .cell_count   (cell_count),
    .wr_addr      (wr_addr),
    .wr_slot      (wr_slot),
    .wr_position  (wr_position),
    .alloc_index  (alloc_index),
    .alloc_count  (alloc_count),
    .alloc_free   (alloc_free),
    .wb_free      (wb_free),
    .read_busy    (read_busy),
    .wr_done      (wr_done),
    .wr_done_port (wr_done_port),
    .wr_done_tag  (wr_done_tag),
    .lk_done      (lk_done),
    .lk_done_port (lk_done_port),
    .lk_done_tag  (lk_done_tag),
    .done_valid   (done_valid),
    .done_port    (done_port),
    .done_tag     (done_tag),
    .ig0_credit   (ig0_credit),
    .ig1_credit   (ig1_credit),
    .primed       (primed),
    .ev_nocredit  (ev_nocredit),
    .wr0_en       (wr0_en),
    .wr0_index    (wr0_index),
    .wr0_tag      (wr0_tag),
    .wr0_data     (wr0_data),
    .wr1_en       (wr1_en),
    .wr1_index    (wr1_index),
    .wr1_tag      (wr1_tag),
    .wr1_data     (wr1_data),
    .lk0_en       (lk0_en),
    .lk0_index    (lk0_index),
    .lk0_link     (lk0_link),
    .lk0_tag      (lk0_tag),
    .lk1_en       (lk1_en),
    .lk1_index    (lk1_index),
    .lk1_link     (lk1_link),
    .lk1_tag      (lk1_tag)
  );

  // packet events for the trackers
  // A last cell closes its packet whether or not it holds a credit, and the count is then the
  // cells placed. Without a credit a first cell opens nothing.
  logic [1:0]                 alloc;
  logic [1:0]                 last_write;
  logic [1:0]                 close;
  logic [1:0][COUNT_BITS-1:0] count;
  logic [1:0]                 wr_issued;
  logic [1:0]                 lk_issued;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      alloc[p]       = cell_sop[p] & keep[p];
      last_write[p]  = cell_valid[p] & cell_eop[p] & (cell_sop[p] ? cons[p] : pkt_open[p]);
      close[p]       = cell_valid[p] & cell_eop[p] & (cell_sop[p] ? keep[p] : pkt_open[p]);
      if (cell_sop[p]) begin
        count[p] = COUNT_BITS'(1);
      end else begin
        count[p] = cell_count[p] + COUNT_BITS'(cons[p]);
      end
    end
  end

  assign wr_issued[0] = |wr0_en;
  assign wr_issued[1] = |wr1_en;
  assign lk_issued[0] = |lk0_en;
  assign lk_issued[1] = |lk1_en;

  // write trackers
  dbm_wr_track #(
    .PORT  (1'b0),
    .SLOTS (SLOTS)
  ) u_track0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sop         (cell_sop[0]),
    .alloc       (alloc[0]),
    .last_write  (last_write[0]),
    .close       (close[0]),
    .dst         (cell_meta[0].dst),
    .cls         (cell_meta[0].cls),
    .lossless    (lossless[0]),
    .ipv4        (cell_meta[0].ipv4),
    .arrival     (cell_meta[0].arrival),
    .count       (count[0]),
    .last_bytes  (cell_meta[0].last_bytes),
    .tag         (tag[0]),
    .slots_used  (slots_used[0]),
    .wr_issued   (wr_issued[0]),
    .lk_issued   (lk_issued[0]),
    .wr_tag      (wr_slot[0]),
    .wr_addr     (wr_addr[0]),
    .wr_position (wr_position[0]),
    .done_valid  (done_valid),
    .done_port   (done_port),
    .done_tag    (done_tag),
    .app_ready   (app_ready[0]),
    .app_valid   (app_valid[0]),
    .app_qid     (app_qid[0]),
    .app_head    (app_head[0]),
    .app_desc    (app_desc[0])
  );

  dbm_wr_track #(
    .PORT  (1'b1),
    .SLOTS (SLOTS)
  ) u_track1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sop         (cell_sop[1]),
    .alloc       (alloc[1]),
    .last_write  (last_write[1]),
    .close       (close[1]),
    .dst         (cell_meta[1].dst),
    .cls         (cell_meta[1].cls),
    .lossless    (lossless[1]),
    .ipv4        (cell_meta[1].ipv4),
    .arrival     (cell_meta[1].arrival),
    .count       (count[1]),
    .last_bytes  (cell_meta[1].last_bytes),
    .tag         (tag[1]),
    .slots_used  (slots_used[1]),
    .wr_issued   (wr_issued[1]),
    .lk_issued   (lk_issued[1]),
    .wr_tag      (wr_slot[1]),
    .wr_addr     (wr_addr[1]),
    .wr_position (wr_position[1]),
    .done_valid  (done_valid),
    .done_port   (done_port),
    .done_tag    (done_tag),
    .app_ready   (app_ready[1]),
    .app_valid   (app_valid[1]),
    .app_qid     (app_qid[1]),
    .app_head    (app_head[1]),
    .app_desc    (app_desc[1])
  );

endmodule
