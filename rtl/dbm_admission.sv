// Admission and pool accounting. Lossless cells are always admitted and charged one by one, and
// a lossy packet is admitted or dropped at its first cell against a reservation for its whole
// length, port 1 seeing the charge of port 0. The pools are kept as signed distances to their
// limits, so the check is one compare and the admit result only selects among next values.
module dbm_admission
  import dbm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // cells at the steering stage, and those of them that hold a credit
  input  logic [1:0]                   valid,
  input  logic [1:0]                   cons,
  input  logic [1:0]                   sop,
  input  logic [1:0]                   eop,
  input  logic [1:0][2:0]              cls,
  input  logic [1:0][13:0]             pkt_len,

  // releases
  input  logic [1:0]                   rel_valid,
  input  logic [1:0]                   rel_lossless,
  input  logic [1:0]                   rel_in_port,
  input  logic [1:0][2:0]              rel_cls,
  input  logic                         trim_rel_valid,
  input  logic [COUNT_BITS-1:0]        trim_rel_count,
  input  logic                         trim_rel_in_port,
  input  logic [2:0]                   trim_rel_cls,
  input  logic                         trim_rel_lossless,

  // configuration
  input  logic [7:0]                   cfg_lossless_mask,
  input  logic [POOL_BITS-1:0]         cfg_lossless_limit,
  input  logic [POOL_BITS-1:0]         cfg_lossy_limit,
  input  logic [POOL_BITS-1:0]         cfg_shared_limit,
  input  logic [POOL_BITS-1:0]         cfg_xoff_thresh,
  input  logic [POOL_BITS-1:0]         cfg_xon_thresh,

  // decisions
  output logic [1:0]                   keep,
  output logic [1:0]                   lossless,
  output logic [1:0]                   pkt_open,
  output logic [1:0]                   ev_drop,

  // flow control and status
  output logic [7:0]                   pfc_xoff0,
  output logic [7:0]                   pfc_xoff1,
  output logic [POOL_BITS-1:0]         lossless_occ,
  output logic [POOL_BITS-1:0]         lossy_occ,
  output logic [POOL_BITS-1:0]         shared_occ
);

  localparam int OW = 14;

  typedef logic signed [OW-1:0] occ_t;

  // configuration
  // The configuration registers sit in the core band, so each field is registered here first.
  // The limits then pass two more stages, so that each pool distance and the limits it is
  // compared with always come from the same sample, and a limit write only steps the distances.
  logic [7:0]           mask;
  logic [POOL_BITS-1:0] xoff_thresh;
  logic [POOL_BITS-1:0] xon_thresh;
  logic [POOL_BITS-1:0] ll_limit_in;
  logic [POOL_BITS-1:0] ly_limit_in;
  logic [POOL_BITS-1:0] sh_limit_in;
  logic [POOL_BITS:0]   ly_total_in;
  logic [POOL_BITS-1:0] ll_limit;
  logic [POOL_BITS-1:0] ll_limit_prev;
  logic [POOL_BITS:0]   ly_total;
  logic [POOL_BITS:0]   ly_total_prev;
  logic [POOL_BITS-1:0] sh_limit;
  logic [POOL_BITS-1:0] sh_limit_prev;
  occ_t                 ll_limit_step;
  occ_t                 ly_total_step;

  assign ly_total_in = {1'b0, sh_limit_in} + {1'b0, ly_limit_in};

  always_ff @(posedge clk) begin
    mask        <= cfg_lossless_mask;
    xoff_thresh <= cfg_xoff_thresh;
    xon_thresh  <= cfg_xon_thresh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_limit_in   <= '0;
      ly_limit_in   <= '0;
      sh_limit_in   <= '0;
      ll_limit      <= '0;
      ll_limit_prev <= '0;
      ly_total      <= '0;
      ly_total_prev <= '0;
      sh_limit      <= '0;
      sh_limit_prev <= '0;
      ll_limit_step <= '0;
      ly_total_step <= '0;
    end else begin
      ll_limit_in   <= cfg_lossless_limit;
      ly_limit_in   <= cfg_lossy_limit;
      sh_limit_in   <= cfg_shared_limit;
      ll_limit      <= ll_limit_in;
      ll_limit_prev <= ll_limit;
      ly_total      <= ly_total_in;
      ly_total_prev <= ly_total;
      sh_limit      <= sh_limit_in;
      sh_limit_prev <= sh_limit;
      ll_limit_step <= occ_t'(ll_limit_in) - occ_t'(ll_limit);
      ly_total_step <= occ_t'(ly_total_in) - occ_t'(ly_total);
    end
  end

  // releases
  // Releases come from the dequeue engines and the trim unit across the floorplan. They are
  // registered here and counted one cycle later, so no long wire feeds the occupancy adders.
  logic [1:0]            rel_ll_q;
  logic [1:0]            rel_in_port_q;
  logic [1:0][2:0]       rel_cls_q;
  logic                  trim_ll_q;
  logic [COUNT_BITS-1:0] trim_count_q;
  logic                  trim_in_port_q;
  logic [2:0]            trim_cls_q;
  occ_t                  ly_release_in;
  occ_t                  ly_release;

  // The lossy pool's releases are summed ahead of their register. The room update below already
  // adds five terms, and a trim count as a sixth put one more adder level behind the late charges
  // of the cycle's first cells.
  always_comb begin
    ly_release_in = occ_t'(rel_valid[0] & ~rel_lossless[0]) + occ_t'(rel_valid[1] & ~rel_lossless[1]);
    if (trim_rel_valid & ~trim_rel_lossless) begin
      ly_release_in = ly_release_in + occ_t'(trim_rel_count);
    end
    ly_release_in = ly_release_in - occ_t'(trim_rel_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ll_q   <= '0;
      trim_ll_q  <= 1'b0;
      ly_release <= '0;
    end else begin
      rel_ll_q   <= rel_valid & rel_lossless;
      trim_ll_q  <= trim_rel_valid & trim_rel_lossless;
      ly_release <= ly_release_in;
    end
  end

  always_ff @(posedge clk) begin
    rel_in_port_q  <= rel_in_port;
    rel_cls_q      <= rel_cls;
    trim_count_q   <= trim_rel_count;
    trim_in_port_q <= trim_rel_in_port;
    trim_cls_q     <= trim_rel_cls;
  end

  // pool distances
  // ll_over = lossless occupancy - lossless limit
  // ly_room = lossy limit + shared limit - lossy occupancy
  occ_t ll_over;
  occ_t ly_room;
  occ_t ll_excess;
  occ_t sh_limit_s;
  occ_t room;

  assign ll_excess  = ll_over[OW-1] ? '0 : ll_over;
  assign sh_limit_s = occ_t'(sh_limit_prev);
  assign room       = ly_room - ll_excess;

  // packet state per port
  // A cell without a credit still opens or closes its packet: a first cell drops the packet,
  // and a last cell ends it with one cell less.
  logic [1:0]      in_pkt;
  logic [1:0]      pkt_keep;
  logic [1:0]      pkt_lossless;
  logic [1:0][2:0] pkt_cls;
  logic [1:0][8:0] pkt_rem;

  assign pkt_open = in_pkt & pkt_keep;

  // per-port cell view
  logic [1:0]      sop_lossless;
  logic [1:0][2:0] cell_cls;
  logic [1:0]      cont;
  logic [1:0]      miss_end;
  logic [1:0]      charge_ll;
  logic [1:0]      cont_lossy;
  logic            charge_one;
  logic [1:0]      ask;
  logic [1:0][8:0] resv;
  logic [1:0][8:0] first_charge;
  logic [1:0]      admit;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sop_lossless[p]  = mask[cls[p]];
      cell_cls[p]      = sop[p] ? cls[p] : pkt_cls[p];
      cont[p]          = cons[p] & ~sop[p] & pkt_open[p];
      miss_end[p]      = valid[p] & ~cons[p] & ~sop[p] & eop[p] & pkt_open[p];
      charge_ll[p]     = (cons[p] & sop[p] & sop_lossless[p]) | (cont[p] & pkt_lossless[p]);
      cont_lossy[p]    = cont[p] & ~pkt_lossless[p];
      ask[p]           = cons[p] & sop[p] & ~sop_lossless[p];
      if (pkt_len[p] == '0) begin
        resv[p] = 9'd144;
      end else begin
        resv[p] = {1'b0, pkt_len[p][13:6]} + {8'd0, pkt_len[p][5:0] != '0};
      end
      first_charge[p] = eop[p] ? 9'd1 : resv[p];
    end
    charge_one = cont_lossy[0] & (pkt_rem[0] == '0);
  end

  // shared pool check
  // Port 1 sees the charge of port 0 in the same cycle. Releases and the reservation that
  // port 0 hands back at its last cell count from the next cycle on.
  logic       fits_limit;
  logic       fits_limit_next;
  logic       fit0;
  logic       fit1;
  logic       fit1_less;
  logic       fit1_after;
  logic [9:0] resv_both;

  assign resv_both       = {1'b0, resv[0]} + {1'b0, resv[1]};
  assign fits_limit      = ll_excess <= sh_limit_s;
  assign fits_limit_next = ll_excess < sh_limit_s;
  assign fit0            = occ_t'(resv[0]) <= room;
  assign fit1            = occ_t'(resv[1]) <= room;
  assign fit1_less       = occ_t'(resv[1]) < room;
  assign fit1_after      = occ_t'(resv_both) <= room;

  always_comb begin
    admit[0] = fits_limit & fit0;
    if (ask[0] & admit[0]) begin
      if (eop[0]) begin
        admit[1] = fits_limit & fit1_less;
      end else begin
        admit[1] = fits_limit & fit1_after;
      end
    end else if (charge_one) begin
      admit[1] = fits_limit & fit1_less;
    end else if (charge_ll[0] & ~ll_over[OW-1]) begin
      admit[1] = fits_limit_next & fit1_less;
    end else begin
      admit[1] = fits_limit & fit1;
    end
  end

  // decisions
  logic [1:0] take;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (sop[p]) begin
        keep[p] = cons[p] & (sop_lossless[p] | admit[p]);
      end else begin
        keep[p] = cons[p] & pkt_open[p];
      end
      take[p]     = ask[p] & admit[p];
      lossless[p] = sop_lossless[p];
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pkt   <= '0;
      pkt_keep <= '0;
      ev_drop  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (valid[p] & sop[p]) begin
          in_pkt[p]   <= ~eop[p];
          pkt_keep[p] <= cons[p] & (sop_lossless[p] | admit[p]);
        end else if (valid[p] & eop[p]) begin
          in_pkt[p] <= 1'b0;
        end
      end
      ev_drop <= ask & ~admit;
    end
  end

  // read only while the packet is open and kept
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (valid[p] & sop[p]) begin
        pkt_lossless[p] <= sop_lossless[p];
        pkt_cls[p]      <= cls[p];
        pkt_rem[p]      <= resv[p] - 9'd1;
      end else if (cons[p] & (pkt_rem[p] != '0)) begin
        pkt_rem[p] <= pkt_rem[p] - 9'd1;
      end
    end
  end

  // lossless distance update
  // The registered part goes first and the cells of this cycle add at most two at the end.
  occ_t ll_release;
  occ_t ll_base;
  occ_t ll_next;

  always_comb begin
    ll_release = occ_t'(rel_ll_q[0]) + occ_t'(rel_ll_q[1]);
    if (trim_ll_q) begin
      ll_release = ll_release + occ_t'(trim_count_q);
    end
    ll_base = ll_over - ll_limit_step - ll_release;
    case (charge_ll)
      2'b11:          ll_next = ll_base + occ_t'(2);
      2'b01, 2'b10:   ll_next = ll_base + occ_t'(1);
      default:        ll_next = ll_base;
    endcase
  end

  // lossy room update
  // Everything but the reservation of a first cell is known early, so we form all four sums
  // and let the two admit results pick one at the end of the cycle.
  occ_t [1:0] early_charge;
  occ_t       room_base;
  occ_t       room_next_0;
  occ_t       room_next_1;
  occ_t       room_next_2;
  occ_t       room_next_3;
  occ_t       room_next;
  occ_t       first_both;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      early_charge[p] = '0;
      if (cont_lossy[p]) begin
        if (pkt_rem[p] == '0) begin
          early_charge[p] = occ_t'(1);
        end else if (eop[p]) begin
          early_charge[p] = occ_t'(1) - occ_t'(pkt_rem[p]);
        end
      end else if (miss_end[p] & ~pkt_lossless[p]) begin
        early_charge[p] = -occ_t'(pkt_rem[p]);
      end
    end
    room_base   = ly_room + ly_total_step + ly_release - early_charge[0] - early_charge[1];
    first_both  = occ_t'(first_charge[0]) + occ_t'(first_charge[1]);
    room_next_0 = room_base;
    room_next_1 = room_base - occ_t'(first_charge[0]);
    room_next_2 = room_base - occ_t'(first_charge[1]);
    room_next_3 = room_base - first_both;
    case (take)
      2'b01:   room_next = room_next_1;
      2'b10:   room_next = room_next_2;
      2'b11:   room_next = room_next_3;
      default: room_next = room_next_0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_over <= '0;
      ly_room <= '0;
    end else begin
      ll_over <= ll_next;
      ly_room <= room_next;
    end
  end

  // per-port, per-class lossless occupancy
  logic [1:0][NUM_CLASSES-1:0][POOL_BITS-1:0] pc_occ;
  logic [1:0][NUM_CLASSES-1:0][POOL_BITS-1:0] pc_base;
  logic [1:0][NUM_CLASSES-1:0][POOL_BITS-1:0] pc_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        pc_base[p][c] = pc_occ[p][c];
        for (int e = 0; e < 2; e++) begin
          if (rel_ll_q[e] && (rel_in_port_q[e] == 1'(p)) && (rel_cls_q[e] == 3'(c))) begin
            pc_base[p][c] = pc_base[p][c] - 1'b1;
          end
        end
        if (trim_ll_q && (trim_in_port_q == 1'(p)) && (trim_cls_q == 3'(c))) begin
          pc_base[p][c] = pc_base[p][c] - POOL_BITS'(trim_count_q);
        end
        if (charge_ll[p] && (cell_cls[p] == 3'(c))) begin
          pc_next[p][c] = pc_base[p][c] + 1'b1;
        end else begin
          pc_next[p][c] = pc_base[p][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_occ <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          pc_occ[p][c] <= pc_next[p][c];
        end
      end
    end
  end

  // pool condition for XOFF
  // The lossless pool is full once its occupancy reaches its limit plus what the lossy pool
  // has left of the shared pool, which in distances is ll_over >= min(shared limit, ly_room).
  logic pool_full;
  occ_t pool_edge;

  assign pool_edge = (ly_room < sh_limit_s) ? ly_room : sh_limit_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_full <= 1'b0;
    end else begin
      pool_full <= ll_over >= pool_edge;
    end
  end

  // XOFF per ingress port and class
  logic [1:0][NUM_CLASSES-1:0] xoff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xoff <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (!mask[c]) begin
            xoff[p][c] <= 1'b0;
          end else if ((pc_occ[p][c] >= xoff_thresh) || (pool_full && (pc_occ[p][c] != '0))) begin
            xoff[p][c] <= 1'b1;
          end else if ((pc_occ[p][c] < xon_thresh) && !pool_full) begin
            xoff[p][c] <= 1'b0;
          end
        end
      end
    end
  end

  assign pfc_xoff0 = xoff[0];
  assign pfc_xoff1 = xoff[1];

  // status
  occ_t shared_lossy;
  occ_t shared_sum;
  occ_t ll_occ_full;
  occ_t ly_occ_full;

  always_comb begin
    shared_lossy = sh_limit_s - ly_room;
    if (shared_lossy[OW-1]) begin
      shared_lossy = '0;
    end
    shared_sum  = ll_excess + shared_lossy;
    if (shared_sum > occ_t'({POOL_BITS{1'b1}})) begin
      shared_sum = occ_t'({POOL_BITS{1'b1}});
    end
    ll_occ_full = ll_over + occ_t'(ll_limit_prev);
    ly_occ_full = occ_t'(ly_total_prev) - ly_room;
  end

  // recomputed every cycle from reset state
  always_ff @(posedge clk) begin
    lossless_occ <= ll_occ_full[POOL_BITS-1:0];
    lossy_occ    <= ly_occ_full[POOL_BITS-1:0];
    shared_occ   <= shared_sum[POOL_BITS-1:0];
  end

  // Assertions wait for a reset of two cycles or more, because a random start can give one unit
  // a single reset cycle that its neighbours miss.
  /* verilator lint_off PROCASSINIT */
  bit reset_last_cycle = 1'b0;
  bit checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_last_cycle <= !rst_n;
    if (!rst_n && reset_last_cycle) begin
      checks_on <= 1'b1;
    end
  end

  // A first cell while an admitted packet of the port is still open would leave that packet
  // without its last cell, and its tracker slot would never complete.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(valid[0] && sop[0] && pkt_open[0])) else $error("port 0 first cell inside an open packet");
      assert (!(valid[1] && sop[1] && pkt_open[1])) else $error("port 1 first cell inside an open packet");
    end
  end

  // a pool never goes below empty
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!ll_occ_full[OW-1]) else $error("lossless occupancy below zero");
      assert (!ly_occ_full[OW-1]) else $error("lossy occupancy below zero");
    end
  end

endmodule
