// Core-domain registers and the core half of the AHB crossing. The crossing half is reset by the
// fabric reset, so it keeps answering while the core is in reset: every request then gets an error
// acknowledge and no register changes. Configuration and counters are reset by the core reset, and
// a write to a counter clears it.
module dbm_reg_file
  import dbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 xing_rst_n,

  // request from the fabric domain, held while req is high
  input  logic                 req,
  input  logic                 req_write,
  input  logic [9:0]           req_addr,
  input  logic [15:0]          req_wdata,
  output logic                 ack,
  output logic                 ack_error,
  output logic [31:0]          ack_rdata,

  // status and events
  input  logic                 primed,
  input  logic [POOL_BITS-1:0] lossless_occ,
  input  logic [POOL_BITS-1:0] lossy_occ,
  input  logic [POOL_BITS-1:0] shared_occ,
  input  logic [1:0]           ev_drop,
  input  logic [1:0]           ev_nocredit,
  input  logic                 ev_trim,

  // configuration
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

  // word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_STATUS         = 10'h001;
  localparam logic [9:0] ADDR_LOSSLESS_MASK  = 10'h004;
  localparam logic [9:0] ADDR_LOSSLESS_LIMIT = 10'h005;
  localparam logic [9:0] ADDR_LOSSY_LIMIT    = 10'h006;
  localparam logic [9:0] ADDR_SHARED_LIMIT   = 10'h007;
  localparam logic [9:0] ADDR_XOFF_THRESH    = 10'h008;
  localparam logic [9:0] ADDR_XON_THRESH     = 10'h009;
  localparam logic [9:0] ADDR_TRIM_CTRL      = 10'h00C;
  localparam logic [9:0] ADDR_TRIM_TIMEOUT   = 10'h00D;
  localparam logic [9:0] ADDR_LOSSLESS_OCC   = 10'h010;
  localparam logic [9:0] ADDR_LOSSY_OCC      = 10'h011;
  localparam logic [9:0] ADDR_SHARED_OCC     = 10'h012;
  localparam logic [9:0] ADDR_DROP_COUNT     = 10'h014;
  localparam logic [9:0] ADDR_NOCREDIT_COUNT = 10'h015;
  localparam logic [9:0] ADDR_TRIM_COUNT     = 10'h016;

  localparam logic [31:0] ID_VALUE = 32'h4442_4D02;

  logic        req_sync;
  logic        armed;
  logic        access;
  logic        writable;
  logic        readable;
  logic [31:0] read_value;
  logic        do_write;
  logic [31:0] drop_count;
  logic [31:0] nocredit_count;
  logic [31:0] trim_count;
  logic        drop_clear;
  logic        nocredit_clear;
  logic        trim_clear;

  dbm_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // A request left high from before a fabric reset is not served: the crossing waits until it has
  // seen the request low.
  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign access = req_sync & armed & !ack;

  // decode
  always_comb begin
    writable   = 1'b0;
    readable   = 1'b1;
    read_value = '0;
    case (req_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value[0] = primed;
      end
      ADDR_LOSSLESS_MASK: begin
        writable        = 1'b1;
        read_value[7:0] = cfg_lossless_mask;
      end
      ADDR_LOSSLESS_LIMIT: begin
        writable                  = 1'b1;
        read_value[POOL_BITS-1:0] = cfg_lossless_limit;
      end
      ADDR_LOSSY_LIMIT: begin
        writable                  = 1'b1;
        read_value[POOL_BITS-1:0] = cfg_lossy_limit;
      end
      ADDR_SHARED_LIMIT: begin
        writable                  = 1'b1;
        read_value[POOL_BITS-1:0] = cfg_shared_limit;
      end
      ADDR_XOFF_THRESH: begin
        writable                  = 1'b1;
        read_value[POOL_BITS-1:0] = cfg_xoff_thresh;
      end
      ADDR_XON_THRESH: begin
        writable                  = 1'b1;
        read_value[POOL_BITS-1:0] = cfg_xon_thresh;
      end
      ADDR_TRIM_CTRL: begin
        writable         = 1'b1;
        read_value[0]    = cfg_trim_enable;
        read_value[6:4]  = cfg_trim_class;
        read_value[13:8] = cfg_trim_dscp;
      end
      ADDR_TRIM_TIMEOUT: begin
        writable         = 1'b1;
        read_value[15:0] = cfg_trim_timeout;
      end
      ADDR_LOSSLESS_OCC: begin
        read_value[POOL_BITS-1:0] = lossless_occ;
      end
      ADDR_LOSSY_OCC: begin
        read_value[POOL_BITS-1:0] = lossy_occ;
      end
      ADDR_SHARED_OCC: begin
        read_value[POOL_BITS-1:0] = shared_occ;
      end
      ADDR_DROP_COUNT: begin
        writable   = 1'b1;
        read_value = drop_count;
      end
      ADDR_NOCREDIT_COUNT: begin
        writable   = 1'b1;
        read_value = nocredit_count;
      end
      ADDR_TRIM_COUNT: begin
        writable   = 1'b1;
        read_value = trim_count;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  // Registers change only while the core is out of reset. The core reset is synchronous in both
  // edges, so a write is either done whole or not at all.
  assign do_write = access & core_rst_n & req_write & writable;

  // acknowledge
  always_ff @(posedge clk) begin
    if (!xing_rst_n) begin
      ack       <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
    end else if (access) begin
      ack       <= 1'b1;
      ack_error <= !core_rst_n | (req_write ? !writable : !readable);
      ack_rdata <= req_write ? 32'd0 : read_value;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_lossless_mask  <= 8'h0F;
      cfg_lossless_limit <= POOL_BITS'(384);
      cfg_lossy_limit    <= POOL_BITS'(384);
      cfg_shared_limit   <= POOL_BITS'(128);
      cfg_xoff_thresh    <= POOL_BITS'(40);
      cfg_xon_thresh     <= POOL_BITS'(24);
      cfg_trim_enable    <= 1'b1;
      cfg_trim_class     <= 3'd7;
      cfg_trim_dscp      <= 6'h01;
      cfg_trim_timeout   <= 16'd1000;
    end else if (do_write) begin
      case (req_addr)
        ADDR_LOSSLESS_MASK: begin
          cfg_lossless_mask <= req_wdata[7:0];
        end
        ADDR_LOSSLESS_LIMIT: begin
          cfg_lossless_limit <= req_wdata[POOL_BITS-1:0];
        end
        ADDR_LOSSY_LIMIT: begin
          cfg_lossy_limit <= req_wdata[POOL_BITS-1:0];
        end
        ADDR_SHARED_LIMIT: begin
          cfg_shared_limit <= req_wdata[POOL_BITS-1:0];
        end
        ADDR_XOFF_THRESH: begin
          cfg_xoff_thresh <= req_wdata[POOL_BITS-1:0];
        end
        ADDR_XON_THRESH: begin
          cfg_xon_thresh <= req_wdata[POOL_BITS-1:0];
        end
        ADDR_TRIM_CTRL: begin
          cfg_trim_enable <= req_wdata[0];
          cfg_trim_class  <= req_wdata[6:4];
          cfg_trim_dscp   <= req_wdata[13:8];
        end
        ADDR_TRIM_TIMEOUT: begin
          cfg_trim_timeout <= req_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // event counters
  assign drop_clear     = do_write & (req_addr == ADDR_DROP_COUNT);
  assign nocredit_clear = do_write & (req_addr == ADDR_NOCREDIT_COUNT);
  assign trim_clear     = do_write & (req_addr == ADDR_TRIM_COUNT);

  // A clear keeps the events of its own cycle, so that none is lost.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_count     <= '0;
      nocredit_count <= '0;
      trim_count     <= '0;
    end else begin
      if (drop_clear) begin
        drop_count <= 32'(ev_drop[0]) + 32'(ev_drop[1]);
      end else begin
        drop_count <= drop_count + 32'(ev_drop[0]) + 32'(ev_drop[1]);
      end
      if (nocredit_clear) begin
        nocredit_count <= 32'(ev_nocredit[0]) + 32'(ev_nocredit[1]);
      end else begin
        nocredit_count <= nocredit_count + 32'(ev_nocredit[0]) + 32'(ev_nocredit[1]);
      end
      if (trim_clear) begin
        trim_count <= 32'(ev_trim);
      end else begin
        trim_count <= trim_count + 32'(ev_trim);
      end
    end
  end

endmodule
