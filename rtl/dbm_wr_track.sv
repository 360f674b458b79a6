// Write tracker of one ingress port. Every admitted packet takes the next slot of an in-order
// table of 16, and the slot number is the tag that its cell and link writes carry to the banks.
// A slot counts the writes issued minus the write-done strobes that return for it, and the packet
// at the head of the table is appended once its last cell has been placed and its count is zero,
// so packets of one port reach the queue manager in arrival order and only when fully written.
module dbm_wr_track
  import dbm_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // cell placed at the steering stage
  input  logic                         place,
  input  logic                         sop,
  input  logic                         eop,
  input  logic [COUNT_BITS-1:0]        cell_num,
  input  logic [ADDR_BITS-1:0]         addr,
  input  logic                         dst,
  input  logic [2:0]                   cls,
  input  logic                         ipv4,
  input  logic [TIME_BITS-1:0]         arrival,
  input  logic [5:0]                   last_bytes,
  input  logic                         lossless,
  output logic [TAG_BITS-1:0]          tag,
  output logic [TAG_BITS:0]            slots_used,

  // writes issued, from the write and link registers
  input  logic                         wr_issued,
  input  logic [TAG_BITS-1:0]          wr_tag,
  input  logic                         lk_issued,
  input  logic [TAG_BITS-1:0]          lk_tag,

  // write-done strobes of all banks, registered
  input  logic [2*NUM_BANKS-1:0]       done_valid,
  input  logic [2*NUM_BANKS-1:0]       done_port,
  input  logic [2*NUM_BANKS-1:0][TAG_BITS-1:0] done_tag,

  // append
  input  logic                         app_ready,
  output logic                         app_valid,
  output logic [3:0]                   app_qid,
  output logic [ADDR_BITS-1:0]         app_head,
  output desc_t                        app_desc
);

  localparam int SLOTS        = 1 << TAG_BITS;
  localparam int PENDING_BITS = 7;

  // packet being received
  logic [TAG_BITS-1:0]   open_tag;
  logic [3:0]            open_qid;
  logic [ADDR_BITS-1:0]  open_head;
  logic [ADDR_BITS-1:0]  open_cell1;
  logic [ADDR_BITS-1:0]  open_cell2;
  logic [COUNT_BITS-1:0] open_count;
  logic [5:0]            open_last_bytes;
  logic                  open_lossless;
  logic                  open_ipv4;
  logic [TIME_BITS-1:0]  open_arrival;
  logic                  close;

  // slot pointers, one bit wider than the slot number
  logic [TAG_BITS:0] head_ptr;
  logic [TAG_BITS:0] tail_ptr;

  assign tag        = sop ? tail_ptr[TAG_BITS-1:0] : open_tag;
  assign slots_used = tail_ptr - head_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= place & eop;
    end
  end

  always_ff @(posedge clk) begin
    if (place) begin
      if (sop) begin
        open_tag      <= tail_ptr[TAG_BITS-1:0];
        open_qid      <= {dst, cls};
        open_head     <= addr;
        open_lossless <= lossless;
        open_ipv4     <= ipv4;
        open_arrival  <= arrival;
      end
      if (cell_num == COUNT_BITS'(1)) begin
        open_cell1 <= addr;
      end
      if (cell_num == COUNT_BITS'(2)) begin
        open_cell2 <= addr;
      end
      open_count      <= cell_num + 1'b1;
      open_last_bytes <= last_bytes;
    end
  end

  // slot table, written once the last cell of a packet is placed
  // Only the fields that vary are stored: next and trimmed are zero here and in_port is fixed.
  typedef struct packed {
    logic [3:0]            qid;
    logic [ADDR_BITS-1:0]  head;
    logic [ADDR_BITS-1:0]  cell1;
    logic [ADDR_BITS-1:0]  cell2;
    logic [COUNT_BITS-1:0] count;
    logic [5:0]            last_bytes;
    logic                  lossless;
    logic                  ipv4;
    logic [TIME_BITS-1:0]  arrival;
  } entry_t;

  logic [SLOTS-1:0]                   complete;
  entry_t [SLOTS-1:0]                 slot;
  logic [SLOTS-1:0][PENDING_BITS-1:0] pending;
  entry_t                             open_entry;

  always_comb begin
    open_entry.qid        = open_qid;
    open_entry.head       = open_head;
    open_entry.cell1      = open_cell1;
    open_entry.cell2      = open_cell2;
    open_entry.count      = open_count;
    open_entry.last_bytes = open_last_bytes;
    open_entry.lossless   = open_lossless;
    open_entry.ipv4       = open_ipv4;
    open_entry.arrival    = open_arrival;
  end

  always_ff @(posedge clk) begin
    if (close) begin
      slot[open_tag] <= open_entry;
    end
  end

  // outstanding writes per slot
  logic [SLOTS-1:0][3:0] returned;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      returned[s] = '0;
      for (int d = 0; d < 2 * NUM_BANKS; d++) begin
        if (done_valid[d] && (done_port[d] == PORT) && (done_tag[d] == TAG_BITS'(s))) begin
          returned[s] = returned[s] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        pending[s] <= pending[s] + PENDING_BITS'(wr_issued && (wr_tag == TAG_BITS'(s))) + PENDING_BITS'(lk_issued && (lk_tag == TAG_BITS'(s))) - PENDING_BITS'(returned[s]);
      end
    end
  end

  // append the oldest packet once it is written
  logic [TAG_BITS-1:0] head_slot;
  logic                head_ready;
  logic                load;

  assign head_slot  = head_ptr[TAG_BITS-1:0];
  assign head_ready = (head_ptr != tail_ptr) && complete[head_slot] && (pending[head_slot] == '0);
  assign load       = head_ready && (!app_valid || app_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr  <= '0;
      tail_ptr  <= '0;
      complete  <= '0;
      app_valid <= 1'b0;
    end else begin
      if (place && sop) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      if (load) begin
        head_ptr <= head_ptr + 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (close && (open_tag == TAG_BITS'(s))) begin
          complete[s] <= 1'b1;
        end else if (load && (head_slot == TAG_BITS'(s))) begin
          complete[s] <= 1'b0;
        end
      end
      if (load) begin
        app_valid <= 1'b1;
      end else if (app_ready) begin
        app_valid <= 1'b0;
      end
    end
  end

  entry_t app_entry;

  always_ff @(posedge clk) begin
    if (load) begin
      app_entry <= slot[head_slot];
    end
  end

  always_comb begin
    app_qid             = app_entry.qid;
    app_head            = app_entry.head;
    app_desc            = '0;
    app_desc.cell1      = app_entry.cell1;
    app_desc.cell2      = app_entry.cell2;
    app_desc.count      = app_entry.count;
    app_desc.last_bytes = app_entry.last_bytes;
    app_desc.cls        = app_entry.qid[2:0];
    app_desc.lossless   = app_entry.lossless;
    app_desc.in_port    = PORT;
    app_desc.ipv4       = app_entry.ipv4;
    app_desc.arrival    = app_entry.arrival;
  end

  // the credit gate keeps a slot free for every packet that can still arrive
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(place && sop && (slots_used == (TAG_BITS + 1)'(SLOTS)))) else $error("write tracker table full at a first cell");
      assert (!(close && complete[open_tag])) else $error("write tracker slot closed twice");
    end
  end

endmodule
