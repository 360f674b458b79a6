// AHB-Lite slave on hclk. A word access is held in registers and handed to the core domain by a
// four-phase request and acknowledge, with wait states until the acknowledge returns. Other sizes and
// misaligned addresses get a two-cycle ERROR response at once.
module dbm_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // request to the core domain, held while req is high
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT_ACK,
    WAIT_RELEASE,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        armed;
  logic        start;
  logic        legal;
  logic        accept;
  logic        error_first;
  logic        reset_error_first;
  logic        reset_error_last;

  dbm_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // an address phase is taken in the last cycle of the previous data phase
  assign accept = start & ((state == IDLE) | ((state == ERROR_LAST) & !error_first));

  // After a reset the acknowledge may still be high from before it, so the first request waits
  // until it has been seen low.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!ack_sync) begin
      armed <= 1'b1;
    end
  end

  // A transfer while the slave is still in reset is refused with ERROR, so no transfer is taken
  // in the cycles between the pin's release and the synchronized reset's. These two flops have no
  // reset because they must work during it.
  always_ff @(posedge hclk) begin
    reset_error_first <= !rst_n & start;
    reset_error_last  <= reset_error_first;
  end

  // address and data phases
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      req_wdata   <= '0;
      ahb_hrdata  <= '0;
      error_first <= 1'b0;
    end else if (accept && legal) begin
      state       <= DATA;
      req_write   <= ahb_hwrite;
      req_addr    <= ahb_haddr[11:2];
      error_first <= 1'b0;
    end else if (accept) begin
      state       <= ERROR_LAST;
      error_first <= 1'b1;
    end else begin
      case (state)
        DATA: begin
          req_wdata <= ahb_hwdata[15:0];
          if (armed) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync) begin
            req        <= 1'b0;
            ahb_hrdata <= ack_rdata;
            state      <= WAIT_RELEASE;
            if (ack_error) begin
              error_first <= 1'b1;
            end
          end
        end

        WAIT_RELEASE: begin
          if (!ack_sync) begin
            if (error_first) begin
              state <= ERROR_LAST;
            end else begin
              state <= IDLE;
            end
          end
        end

        ERROR_LAST: begin
          error_first <= 1'b0;
          if (!error_first) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The access completes in the cycle after the acknowledge has fallen, so the next request never
  // meets the acknowledge of this one.
  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp     = 1'b0;
    case (state)
      DATA: begin
        ahb_hreadyout = 1'b0;
      end
      WAIT_ACK: begin
        ahb_hreadyout = 1'b0;
      end
      WAIT_RELEASE: begin
        ahb_hreadyout = 1'b0;
      end
      ERROR_LAST: begin
        ahb_hreadyout = !error_first;
        ahb_hresp     = 1'b1;
      end
      default: begin
        ahb_hreadyout = 1'b1;
      end
    endcase
    if (reset_error_first) begin
      ahb_hreadyout = 1'b0;
      ahb_hresp     = 1'b1;
    end
    if (reset_error_last) begin
      ahb_hreadyout = 1'b1;
      ahb_hresp     = 1'b1;
    end
  end

endmodule
