// AHB-Lite slave, its crossing into clk, and the core-domain registers
module dbm_regs
  import dbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 xing_rst_n,
  input  logic                 hclk,
  input  logic                 ahb_rst_n,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  input  logic                 primed,
  input  logic [POOL_BITS-1:0] lossless_occ,
  input  logic [POOL_BITS-1:0] lossy_occ,
  input  logic [POOL_BITS-1:0] shared_occ,
  input  logic [1:0]           ev_drop,
  input  logic [1:0]           ev_nocredit,
  input  logic                 ev_trim,

  output logic [7:0]           cfg_lossless_mask,
  output logic [POOL_BITS-1:0] cfg_lossless_limit,
  output logic [POOL_BITS-1:0] cfg_lossy_limit,
  output logic [POOL_BITS-1:0] cfg_shared_limit,
  output logic [POOL_BITS-1:0] cfg_xoff_thresh,
  output logic [POOL_BITS-1:0] cfg_xon_thresh,
  output logic                 cfg_trim_enable,
  output logic [2:0]           cfg_trim_class,
  output logic [5:0]           cfg_trim_dscp,
  output logic [15:0]          cfg_trim_timeout
);

  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  dbm_ahb_slave u_slave (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  dbm_reg_file u_file (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .xing_rst_n         (xing_rst_n),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_error          (ack_error),
    .ack_rdata          (ack_rdata),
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

endmodule
