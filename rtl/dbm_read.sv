// Read side of the buffer: one dequeue engine for each egress port, the read arbiter with the
// per-bank issue registers, and the egress mux and register of each port. A cell granted in cycle g
// drives its bank's pins in g+1, its link returns during g+3 and its data during g+4, and the
// egress register shows it on the port during g+5.
module dbm_read
  import dbm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // egress scheduler
  input  logic                                 sch0_deq_valid,
  input  logic [2:0]                           sch0_deq_qid,
  output logic                                 sch0_deq_ready,
  output logic                                 sch0_deq_empty,
  input  logic                                 sch1_deq_valid,
  input  logic [2:0]                           sch1_deq_qid,
  output logic                                 sch1_deq_ready,
  output logic                                 sch1_deq_empty,

  // queue manager pops
  output logic [1:0]                           pop_valid,
  output logic [1:0][3:0]                      pop_qid,
  input  logic [1:0]                           pop_grant,
  input  logic [1:0]                           pop_resp_valid,
  input  logic [1:0]                           pop_resp_empty,
  input  logic [1:0][ADDR_BITS-1:0]            pop_resp_head,
  input  desc_t [1:0]                          pop_resp_desc,

  // banks
  input  logic [NUM_BANKS-1:0]                 rd_block,
  input  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  rd_link,
  input  logic [NUM_BANKS-1:0][CELL_BITS-1:0]  rd_data,
  output logic [NUM_BANKS-1:0]                 rd_en,
  output logic [NUM_BANKS-1:0]                 rd_link_en,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_index,
  output logic [NUM_BANKS-1:0]                 rd_free,
  output logic [NUM_BANKS-1:0]                 rd_rewrite,
  output logic [NUM_BANKS-1:0]                 read_busy,

  // trim link reads and frees
  input  logic                                 trim_req_valid,
  input  logic [1:0]                           trim_req_bank,
  input  logic [INDEX_BITS-1:0]                trim_req_index,
  input  logic                                 trim_req_link,
  input  logic                                 trim_req_free,
  output logic                                 trim_req_grant,

  // pool releases
  output logic [1:0]                           rel_valid,
  output logic [1:0]                           rel_lossless,
  output logic [1:0]                           rel_in_port,
  output logic [1:0][2:0]                      rel_cls,

  // egress ports
  output logic                                 eg0_valid,
  output logic [CELL_BITS-1:0]                 eg0_data,
  output logic [META_BITS-1:0]                 eg0_meta,
  output logic                                 eg1_valid,
  output logic [CELL_BITS-1:0]                 eg1_data,
  output logic [META_BITS-1:0]                 eg1_meta
);

  logic [1:0][NUM_BANKS-1:0]  req_head_bank;
  logic [1:0][NUM_BANKS-1:0]  req_link_bank;
  logic [1:0][INDEX_BITS-1:0] req_index;
  logic [1:0]                 req_link;
  logic [1:0]                 req_rewrite;
  logic [1:0][NUM_BANKS-1:0]  grant;
  logic [1:0][NUM_BANKS-1:0]  out_select;

  // dequeue engines
  dbm_deq #(
    .PORT (1'b0)
  ) u_deq0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .sch_valid      (sch0_deq_valid),
    .sch_qid        (sch0_deq_qid),
    .sch_ready      (sch0_deq_ready),
    .sch_empty      (sch0_deq_empty),
    .pop_valid      (pop_valid[0]),
    .pop_qid        (pop_qid[0]),
    .pop_grant      (pop_grant[0]),
    .pop_resp_valid (pop_resp_valid[0]),
    .pop_resp_empty (pop_resp_empty[0]),
    .pop_resp_head  (pop_resp_head[0]),
    .pop_resp_desc  (pop_resp_desc[0]),
    .rd_link        (rd_link),
    .req_head_bank  (req_head_bank[0]),
    .req_link_bank  (req_link_bank[0]),
    .req_index      (req_index[0]),
    .req_link       (req_link[0]),
    .req_rewrite    (req_rewrite[0]),
    .grant          (grant[0]),
    .rel_valid      (rel_valid[0]),
    .rel_lossless   (rel_lossless[0]),
    .rel_in_port    (rel_in_port[0]),
    .rel_cls        (rel_cls[0]),
    .out_select     (out_select[0]),
    .eg_meta        (eg0_meta)
  );

  dbm_deq #(
    .PORT (1'b1)
  ) u_deq1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .sch_valid      (sch1_deq_valid),
    .sch_qid        (sch1_deq_qid),
    .sch_ready      (sch1_deq_ready),
    .sch_empty      (sch1_deq_empty),
    .pop_valid      (pop_valid[1]),
    .pop_qid        (pop_qid[1]),
    .pop_grant      (pop_grant[1]),
    .pop_resp_valid (pop_resp_valid[1]),
    .pop_resp_empty (pop_resp_empty[1]),
    .pop_resp_head  (pop_resp_head[1]),
    .pop_resp_desc  (pop_resp_desc[1]),
    .rd_link        (rd_link),
    .req_head_bank  (req_head_bank[1]),
    .req_link_bank  (req_link_bank[1]),
    .req_index      (req_index[1]),
    .req_link       (req_link[1]),
    .req_rewrite    (req_rewrite[1]),
    .grant          (grant[1]),
    .rel_valid      (rel_valid[1]),
    .rel_lossless   (rel_lossless[1]),
    .rel_in_port    (rel_in_port[1]),
    .rel_cls        (rel_cls[1]),
    .out_select     (out_select[1]),
    .eg_meta        (eg1_meta)
  );

  // read arbiter and issue registers
  dbm_rd_arb u_arb (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_head_bank (req_head_bank[0]),
    .req0_link_bank (req_link_bank[0]),
    .req0_index     (req_index[0]),
    .req0_link      (req_link[0]),
    .req0_rewrite   (req_rewrite[0]),
    .req1_head_bank (req_head_bank[1]),
    .req1_link_bank (req_link_bank[1]),
    .req1_index     (req_index[1]),
    .req1_link      (req_link[1]),
    .req1_rewrite   (req_rewrite[1]),
    .grant0         (grant[0]),
    .grant1         (grant[1]),
    .rd_block       (rd_block),
    .trim_req_valid (trim_req_valid),
    .trim_req_bank  (trim_req_bank),
    .trim_req_index (trim_req_index),
    .trim_req_link  (trim_req_link),
    .trim_req_free  (trim_req_free),
    .trim_req_grant (trim_req_grant),
    .rd_en          (rd_en),
    .rd_link_en     (rd_link_en),
    .rd_index       (rd_index),
    .rd_free        (rd_free),
    .rd_rewrite     (rd_rewrite)
  );

  assign read_busy = rd_en;

  // egress data muxes and registers, the metadata registers are the engines' last stage
  dbm_egress u_egress0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .select    (out_select[0]),
    .rd_data   (rd_data),
    .out_valid (eg0_valid),
    .out_data  (eg0_data)
  );

  dbm_egress u_egress1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .select    (out_select[1]),
    .rd_data   (rd_data),
    .out_valid (eg1_valid),
    .out_data  (eg1_data)
  );

endmodule
