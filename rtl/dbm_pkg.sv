// Deming-BM shared sizes and formats
package dbm_pkg;

  // sizes
  localparam int NUM_BANKS   = 4;
  localparam int WB_DEPTH    = 6;
  localparam int CELL_BITS   = 512;
  localparam int META_BITS   = 64;
  localparam int INDEX_BITS  = 8;
  localparam int ADDR_BITS   = 10;
  localparam int NUM_CLASSES = 8;
  localparam int NUM_QUEUES  = 16;
  localparam int TAG_BITS    = 4;
  localparam int COUNT_BITS  = 8;
  localparam int TIME_BITS   = 13;
  localparam int POOL_BITS   = 11;
  localparam int ALLOC_DEPTH = 6;

  // cell address: {bank, index}
  typedef logic [ADDR_BITS-1:0] addr_t;

  // ingress metadata, ig*_meta
  typedef struct packed {
    logic [23:0]          reserved;
    logic [TIME_BITS-1:0] arrival;
    logic [13:0]          pkt_len;
    logic [5:0]           last_bytes;
    logic                 ipv4;
    logic [2:0]           cls;
    logic                 dst;
    logic                 eop;
    logic                 sop;
  } ig_meta_t;

  // egress metadata, eg*_meta
  typedef struct packed {
    logic [19:0]           reserved;
    logic [TIME_BITS-1:0]  arrival;
    logic                  in_port;
    logic                  lossless;
    logic                  trimmed;
    logic [COUNT_BITS-1:0] seq;
    logic [COUNT_BITS-1:0] count;
    logic [5:0]            last_bytes;
    logic                  ipv4;
    logic [2:0]            cls;
    logic                  eop;
    logic                  sop;
  } eg_meta_t;

  // packet descriptor, one 64-bit word of the descriptor SRAMs
  typedef struct packed {
    addr_t                 next;
    addr_t                 cell1;
    addr_t                 cell2;
    logic [COUNT_BITS-1:0] count;
    logic [5:0]            last_bytes;
    logic [2:0]            cls;
    logic                  lossless;
    logic                  trimmed;
    logic                  in_port;
    logic                  ipv4;
    logic [TIME_BITS-1:0]  arrival;
  } desc_t;

endpackage
