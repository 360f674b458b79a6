// Write steering, index allocation and ingress credits. Each cell goes to a home bank of its
// egress port with room and a free index, else to the other pair, and takes the next index of
// that bank's queue. A credit stands for an entry that some bank can still take, and the margin
// is counted from bank status registered here, so only this cycle's drain strobes enter it late.
// A cell counts as on its way until its bank's status shows it, for a cycle more in banks 2 and 3
// behind the write stage.
module dbm_steer
  import dbm_pkg::NUM_BANKS,
         dbm_pkg::ALLOC_DEPTH,
         dbm_pkg::INDEX_BITS,
         dbm_pkg::TAG_BITS,
         dbm_pkg::ADDR_BITS,
         dbm_pkg::CELL_BITS,
         dbm_pkg::COUNT_BITS;
#(
  parameter int WB_DEPTH = dbm_pkg::WB_DEPTH,
  parameter int SLOTS    = 2 * WB_DEPTH
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // cells at the steering stage
  input  logic [1:0]                                valid,
  input  logic [1:0]                                sop,
  input  logic [1:0]                                dst,
  input  logic [1:0][CELL_BITS-1:0]                 data_n,
  input  logic [1:0]                                keep,
  input  logic [1:0][TAG_BITS-1:0]                  tag,
  input  logic [1:0][TAG_BITS:0]                    slots_used,
  output logic [1:0]                                cons,
  output logic [1:0][COUNT_BITS-1:0]                cell_count,

  // the cells in the write registers, for the write trackers
  output logic [1:0][2:0][ADDR_BITS-1:0]            wr_addr,
  output logic [1:0][TAG_BITS-1:0]                  wr_slot,
  output logic [1:0][2:0]                           wr_position,

  // bank status
  input  logic [NUM_BANKS-1:0][ALLOC_DEPTH*INDEX_BITS-1:0] alloc_index,
  input  logic [NUM_BANKS-1:0][2:0]                 alloc_count,
  input  logic [NUM_BANKS-1:0][8:0]                 alloc_free,
  input  logic [NUM_BANKS-1:0][2:0]                 wb_free,
  input  logic [NUM_BANKS-1:0]                      read_busy,
  input  logic [NUM_BANKS-1:0]                      wr_done,
  input  logic [NUM_BANKS-1:0]                      wr_done_port,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]        wr_done_tag,
  input  logic [NUM_BANKS-1:0]                      lk_done,
  input  logic [NUM_BANKS-1:0]                      lk_done_port,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]        lk_done_tag,

  // write-done strobes, registered, for the write trackers
  output logic [2*NUM_BANKS-1:0]                    done_valid,
  output logic [2*NUM_BANKS-1:0]                    done_port,
  output logic [2*NUM_BANKS-1:0][TAG_BITS-1:0]      done_tag,

  // credits
  output logic                                      ig0_credit,
  output logic                                      ig1_credit,
  output logic                                      primed,
  output logic [1:0]                                ev_nocredit,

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
  output logic [TAG_BITS-1:0]                       lk1_tag
);

  localparam int CREDIT_CAP = 2 * WB_DEPTH;
  localparam int OWED_BITS  = $clog2(CREDIT_CAP + 1);

  // Credit thresholds are kept as flags T >= FLAG_LOW .. FLAG_LOW+FLAGS-1, the range that the
  // late terms (drains, drops and credits of the last cycles) can move the margin across.
  localparam int FLAG_LOW = -9;
  localparam int FLAGS    = 14;

  localparam int FIRST_FAR = 2;

  // cells of each bank in the write registers
  logic [NUM_BANKS-1:0][1:0] inflight;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      inflight[b] = {1'b0, wr0_en[b]} + {1'b0, wr1_en[b]};
    end
  end

  // cells of the far banks in the write stage
  // This copy of the stage's enables sits here beside the status registers that it corrects, and
  // synthesis keeps it under the register policy although it equals the stage's own.
  logic [NUM_BANKS-1:FIRST_FAR] staged0_q;
  logic [NUM_BANKS-1:FIRST_FAR] staged1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged0_q <= '0;
      staged1_q <= '0;
    end else begin
      staged0_q <= wr0_en[NUM_BANKS-1:FIRST_FAR];
      staged1_q <= wr1_en[NUM_BANKS-1:FIRST_FAR];
    end
  end

  // unseen: cells that the bank's status does not show yet, in the write registers and the stage
  // arriving: cells at the bank's pins now, which it captures at the end of this cycle
  logic [NUM_BANKS-1:0][1:0] staged;
  logic [NUM_BANKS-1:0][2:0] unseen;
  logic [NUM_BANKS-1:0][1:0] arriving;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b >= FIRST_FAR) begin
        staged[b]   = {1'b0, staged0_q[b]} + {1'b0, staged1_q[b]};
        arriving[b] = staged[b];
      end else begin
        staged[b]   = 2'd0;
        arriving[b] = inflight[b];
      end
      unseen[b] = 3'(inflight[b]) + 3'(staged[b]);
    end
  end

  // bank status registers
  // room_q[b][k]: bank b can take k more cells after the ones now in the write registers and the
  // stage, counting both empty buffer entries and queued free indices. These registers are
  // reloaded every cycle and no credit is given before the banks are primed, so they need no reset.
  logic [NUM_BANKS-1:0][4:1]                  room_q;
  logic [NUM_BANKS-1:0][2:0]                  level_q;
  logic [NUM_BANKS-1:0][3:0][INDEX_BITS-1:0]  cand_q;
  logic [NUM_BANKS-1:0]                       busy_q;
  logic [NUM_BANKS-1:0][2:0]                  usable_q;
  logic [NUM_BANKS-1:0]                       gap1_q;
  logic [NUM_BANKS-1:0]                       gap2_q;
  logic [NUM_BANKS-1:0]                       drain_one_q;
  logic [NUM_BANKS-1:0]                       drain_next_q;

  // Index reach for the credit count: the bank adds one index at the end of every cycle that its
  // queue starts below ALLOC_DEPTH while its bitmap holds a free cell. With eight or more free
  // cells that holds for this cycle and the next, so reach counts those two refills on top of
  // the queue, and the credit count two cycles on may rely on them. The second refill follows
  // from the pops at the end of this cycle, which are the cells at the bank's pins, so for the
  // far banks the cells in the stage and not those in the write registers.
  // The values with and without refills are formed from alloc_count and wb_free, and the
  // free-cell count, which comes last over the longest wire, only selects between them.
  logic [NUM_BANKS-1:0]      plenty;
  logic [NUM_BANKS-1:0][1:0] refills;
  logic [NUM_BANKS-1:0][2:0] reach;
  logic [NUM_BANKS-1:0][2:0] usable_lean;
  logic [NUM_BANKS-1:0][2:0] usable_rich;
  logic [NUM_BANKS-1:0]      gap1_lean;
  logic [NUM_BANKS-1:0]      gap1_rich;
  logic [NUM_BANKS-1:0]      gap2_lean;
  logic [NUM_BANKS-1:0]      gap2_rich;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      plenty[b]      = |alloc_free[b][8:3];
      refills[b]     = 2'(alloc_count[b] < 3'(ALLOC_DEPTH)) + 2'((alloc_count[b] < 3'(ALLOC_DEPTH - 1)) | (arriving[b] != '0));
      reach[b]       = alloc_count[b] + 3'(refills[b]);
      usable_lean[b] = (wb_free[b] < alloc_count[b]) ? wb_free[b] : alloc_count[b];
      usable_rich[b] = (wb_free[b] < reach[b]) ? wb_free[b] : reach[b];
      gap1_lean[b]   = wb_free[b] < alloc_count[b];
      gap1_rich[b]   = wb_free[b] < reach[b];
      gap2_lean[b]   = {1'b0, wb_free[b]} + 4'd1 < {1'b0, alloc_count[b]};
      gap2_rich[b]   = {1'b0, wb_free[b]} + 4'd1 < {1'b0, reach[b]};
    end
  end

  // A far bank captures a new cell a cycle later than the others, so it also drains a cycle more
  // before that. The drain of this cycle is known exactly, because a bank writes whenever it holds
  // a cell and is not read, so its room counts it. Without it the far banks look full a cycle
  // longer and steering spills more of their cells into the other pair.
  logic [NUM_BANKS-1:0] drain_now;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      drain_now[b] = (b >= FIRST_FAR) && (wb_free[b] != 3'(WB_DEPTH)) && !read_busy[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 1; k <= 4; k++) begin
        room_q[b][k] <= ({1'b0, wb_free[b]} + 4'(drain_now[b]) >= 4'(k) + 4'(unseen[b])) && ({1'b0, alloc_count[b]} >= 4'(k) + 4'(unseen[b]));
      end
      level_q[b]      <= wb_free[b] - unseen[b];
      busy_q[b]       <= read_busy[b];
      usable_q[b]     <= plenty[b] ? usable_rich[b] : usable_lean[b];
      gap1_q[b]       <= plenty[b] ? gap1_rich[b] : gap1_lean[b];
      gap2_q[b]       <= plenty[b] ? gap2_rich[b] : gap2_lean[b];
      drain_one_q[b]  <= wr_done[b] & gap1_q[b];
      drain_next_q[b] <= wr_done[b] ? gap2_q[b] : gap1_q[b];
    end
  end

  // A bank pops the indices of the cells at its pins at the end of this cycle, and a far bank
  // those of the write registers a cycle later, so the candidates skip every unseen cell. The
  // queue is padded so that no offset reads past its end.
  logic [NUM_BANKS-1:0][ALLOC_DEPTH+4-1:0][INDEX_BITS-1:0] queue_padded;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      queue_padded[b] = {(4 * INDEX_BITS)'(0), alloc_index[b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < 4; k++) begin
        cand_q[b][k] <= queue_padded[b][int'(unseen[b]) + k];
      end
    end
  end

  // write-done strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= {lk_done, wr_done};
    end
  end

  always_ff @(posedge clk) begin
    done_port <= {lk_done_port, wr_done_port};
    done_tag  <= {lk_done_tag, wr_done_tag};
  end

  // primed once every index queue has filled after reset
  logic all_full;

  always_comb begin
    all_full = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (alloc_count[b] != 3'(ALLOC_DEPTH)) begin
        all_full = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else begin
      primed <= primed | all_full;
    end
  end

  // credit state
  // owed: credits returned whose cells have not yet passed this stage, less the credits
  // in the credit registers now.
  logic [1:0][OWED_BITS-1:0] owed;
  logic [1:0]                credit;
  logic [1:0]                place;
  logic [1:0]                dropped;
  logic [5:0]                committed;
  logic [FLAGS-1:0]          margin_flag;
  logic                      priority_q;
  logic [1:0]                eligible;
  logic [1:0]                grant;

  always_comb begin
    cons[0] = valid[0] & (owed[0] != '0);
    cons[1] = valid[1] & (owed[1] != '0);
  end

  // Margin for the next cycle without its late terms:
  // usable entries two cycles back, less the credits and cells counted since then. The cells
  // counted include those in the stage, which the far banks' status did not show either.
  logic signed [7:0] margin_base;

  always_comb begin
    margin_base = 8'sd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      margin_base = margin_base + 8'(usable_q[b]);
    end
    margin_base = margin_base - 8'(committed) - 8'(credit[0]) - 8'(credit[1]) + 8'(dropped[0]) + 8'(dropped[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= '0;
      credit <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        owed[p] <= owed[p] + OWED_BITS'(credit[p]) - OWED_BITS'(cons[p]);
      end
      credit <= grant;
    end
  end

  // recomputed every cycle from the state above, and read only once primed
  always_ff @(posedge clk) begin
    dropped   <= cons & ~place;
    committed <= 6'(|wr0_en) + 6'(|wr1_en) + 6'(|staged0_q) + 6'(|staged1_q) + 6'(owed[0]) + 6'(owed[1]) + 6'(credit[0]) + 6'(credit[1]);
    for (int i = 0; i < FLAGS; i++) begin
      margin_flag[i] <= margin_base >= 8'(FLAG_LOW + i);
    end
  end

  assign ig0_credit = credit[0];
  assign ig1_credit = credit[1];

  // late terms of the margin
  // known: drains of last cycle with index room, drops, credits now out
  // late: drains of this cycle with index room
  // The flags form a thermometer, so each known term shifts it by one place, one 2:1 stage a
  // term, instead of summing the terms and indexing the flags with the sum.
  logic [7:0]       known_step;
  logic [FLAGS-1:0] shifted [9];
  logic [4:0]       enough_1;
  logic [4:0]       enough_2;
  logic [3:0]       drain_late;
  logic [4:0]       late_at_least;
  logic             margin_1;
  logic             margin_2;

  assign known_step = {credit, drain_one_q, dropped};

  always_comb begin
    shifted[0] = margin_flag;
    for (int k = 0; k < 8; k++) begin
      if (!known_step[k]) begin
        shifted[k + 1] = shifted[k];
      end else if (k < 6) begin
        shifted[k + 1] = {shifted[k][FLAGS-2:0], 1'b0};
      end else begin
        shifted[k + 1] = {1'b0, shifted[k][FLAGS-1:1]};
      end
    end
    for (int j = 0; j < 5; j++) begin
      enough_1[j] = shifted[8][1 - FLAG_LOW - j];
      enough_2[j] = shifted[8][2 - FLAG_LOW - j];
    end
  end

  always_comb begin
    drain_late       = wr_done & drain_next_q;
    late_at_least[0] = 1'b1;
    late_at_least[1] = |drain_late;
    late_at_least[2] = (drain_late[0] & (drain_late[1] | drain_late[2] | drain_late[3])) | (drain_late[1] & (drain_late[2] | drain_late[3])) | (drain_late[2] & drain_late[3]);
    late_at_least[3] = (drain_late[0] & drain_late[1] & (drain_late[2] | drain_late[3])) | (drain_late[2] & drain_late[3] & (drain_late[0] | drain_late[1]));
    late_at_least[4] = &drain_late;
    margin_1 = |(late_at_least & enough_1);
    margin_2 = |(late_at_least & enough_2);
  end

  // credit grant
  // One credit a port a cycle, within the port's share, with a free tracker slot in reserve
  // for every credit out, and priority alternates when only one can be given.
  logic [1:0][OWED_BITS:0] owed_total;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      owed_total[p] = {1'b0, owed[p]} + (OWED_BITS + 1)'(credit[p]);
      eligible[p]   = primed && (int'(owed_total[p]) < CREDIT_CAP) && (int'(owed_total[p]) + int'(slots_used[p]) < SLOTS);
    end
    grant = 2'b00;
    if (eligible == 2'b11) begin
      if (margin_2) begin
        grant = 2'b11;
      end else if (margin_1) begin
        grant = priority_q ? 2'b10 : 2'b01;
      end
    end else if (margin_1) begin
      grant = eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if ((eligible == 2'b11) && margin_1 && !margin_2) begin
      priority_q <= ~priority_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_nocredit <= '0;
    end else begin
      ev_nocredit <= valid & ~cons;
    end
  end

  // room now
  logic [NUM_BANKS-1:0]      room1;
  logic [NUM_BANKS-1:0]      room2;
  logic [NUM_BANKS-1:0][3:0] score;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      room1[b] = room_q[b][1 + int'(inflight[b])];
      room2[b] = (int'(inflight[b]) < 3) ? room_q[b][2 + int'(inflight[b])] : 1'b0;
      score[b] = {1'b0, level_q[b]} + 4'(inflight[b ^ 1]);
    end
  end

  // Choice within a pair: a bank that port 0 did not take, then one not being read, then the
  // emptier buffer. score adds the partner's in-flight cells so that no subtraction goes negative.
  function automatic logic prefer_low(input logic taken_low, input logic taken_high, input logic busy_low, input logic busy_high, input logic [3:0] score_low, input logic [3:0] score_high);
    if (taken_low != taken_high) begin
      return taken_high;
    end
    if (busy_low != busy_high) begin
      return busy_high;
    end
    return score_low >= score_high;
  endfunction

  function automatic logic [2:0] choose(input logic home, input logic [NUM_BANKS-1:0] avail, input logic [NUM_BANKS-1:0] taken, input logic [NUM_BANKS-1:0] busy, input logic [NUM_BANKS-1:0][3:0] level);
    logic [1:0] low_pick;
    logic [1:0] pick;
    logic       pair;
    for (int q = 0; q < 2; q++) begin
      low_pick[q] = avail[2 * q] & (~avail[2 * q + 1] | prefer_low(taken[2 * q], taken[2 * q + 1], busy[2 * q], busy[2 * q + 1], level[2 * q], level[2 * q + 1]));
    end
    pick[0] = ~low_pick[0];
    pick[1] = ~low_pick[1];
    if (avail[2 * home] | avail[2 * home + 1]) begin
      pair = home;
    end else begin
      pair = ~home;
    end
    return {avail[2 * pair] | avail[2 * pair + 1], pair, pick[pair]};
  endfunction

  // A credited cell always finds a bank with room and an index, so an admitted cell is placed
  // without waiting for the choice, and found only feeds the assertion below.
  logic [2:0]            choice0;
  logic [2:0]            choice1;
  logic [NUM_BANKS-1:0]  taken0;
  logic [NUM_BANKS-1:0]  avail1;
  logic [1:0]            bank0;
  logic [1:0]            bank1;
  logic [1:0]            found;
  logic                  shared_bank;
  logic [INDEX_BITS-1:0] index0;
  logic [INDEX_BITS-1:0] index1;

  always_comb begin
    place    = keep;
    choice0  = choose(dst[0], room1, '0, busy_q, score);
    bank0    = choice0[1:0];
    found[0] = choice0[2];
    taken0   = '0;
    if (place[0]) begin
      taken0[bank0] = 1'b1;
    end
    avail1   = (room1 & ~taken0) | (room2 & taken0);
    choice1  = choose(dst[1], avail1, taken0, busy_q, score);
    bank1    = choice1[1:0];
    found[1] = choice1[2];

    // port 0 takes the first free entry of a bank that both ports use
    shared_bank = place[0] & (bank0 == bank1);
    index0      = cand_q[bank0][inflight[bank0]];
    index1      = cand_q[bank1][2'(inflight[bank1]) + 2'(shared_bank)];
  end

  // write registers
  // The trackers and the link history take their own copies of the cell address and tag, so
  // that the bus registers drive the banks alone. Each address copy feeds one field of the
  // tracker slots and is held inverted, so its inverted output drives the slots directly.
  logic [1:0]                     wr0_bank;
  logic [1:0]                     wr1_bank;
  logic [1:0][2:0][ADDR_BITS-1:0] track_addr_n;
  logic [1:0][TAG_BITS-1:0]       track_tag;

  // The flops of the library have an inverted output alone, so the write data is held inverted:
  // the inverted output of the ingress register loads it directly, and its own inverted output
  // drives the bus, with no inverter in either place.
  logic [CELL_BITS-1:0]      wr0_data_n;
  logic [CELL_BITS-1:0]      wr1_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr0_en <= '0;
      wr1_en <= '0;
    end else begin
      wr0_en <= place[0] ? (NUM_BANKS'(1) << bank0) : '0;
      wr1_en <= place[1] ? (NUM_BANKS'(1) << bank1) : '0;
    end
  end

  always_ff @(posedge clk) begin
    wr0_bank      <= bank0;
    wr0_index     <= index0;
    wr0_tag       <= tag[0];
    wr0_data_n    <= data_n[0];
    wr1_bank      <= bank1;
    wr1_index     <= index1;
    wr1_tag       <= tag[1];
    wr1_data_n    <= data_n[1];
    track_tag     <= tag;
    for (int g = 0; g < 3; g++) begin
      track_addr_n[0][g] <= ~{bank0, index0};
      track_addr_n[1][g] <= ~{bank1, index1};
    end
  end

  assign wr0_data = ~wr0_data_n;
  assign wr1_data = ~wr1_data_n;

  assign wr_addr = ~track_addr_n;
  assign wr_slot = track_tag;

  // cells placed of the packet in progress
  // cell_count is set at every first cell before it is read, so it needs no reset.
  logic [1:0]      deep;
  logic [1:0][2:0] position;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (place[p]) begin
        if (sop[p]) begin
          cell_count[p] <= COUNT_BITS'(1);
        end else begin
          cell_count[p] <= cell_count[p] + 1'b1;
        end
      end
    end
  end

  // With a cell in the write register, cell_count is one past its number.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      position[p][0] = cell_count[p] == COUNT_BITS'(1);
      position[p][1] = cell_count[p] == COUNT_BITS'(2);
      position[p][2] = cell_count[p] == COUNT_BITS'(3);
      deep[p]        = cell_count[p] >= COUNT_BITS'(3);
    end
  end

  assign wr_position = position;

  // link generation
  // Per port the addresses of the last three cells that left the write register. A cell n >= 3
  // writes link(n-3) = address of cell n into the bank of cell n-3. When the write register
  // holds cell n-1, cell n-3 is the second entry, else the third.
  logic [1:0]                 wr_valid;
  logic [1:0]                 link_now;
  logic [1:0][ADDR_BITS-1:0]  link_from;
  logic [1:0][ADDR_BITS-1:0]  hist2;
  logic [1:0][ADDR_BITS-1:0]  hist3;

  assign wr_valid[0] = |wr0_en;
  assign wr_valid[1] = |wr1_en;

  for (genvar p = 0; p < 2; p++) begin : g_history
    logic hist_clk;

    dbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_valid[p]),
      .test_enable (scan_en),
      .gclk        (hist_clk)
    );

    logic [ADDR_BITS-1:0] hist1_q;
    logic [ADDR_BITS-1:0] hist2_q;
    logic [ADDR_BITS-1:0] hist3_q;

    always_ff @(posedge hist_clk) begin
      hist1_q <= wr_addr[p][0];
      hist2_q <= hist1_q;
      hist3_q <= hist2_q;
    end

    assign hist2[p] = hist2_q;
    assign hist3[p] = hist3_q;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      link_now[p]  = place[p] & ~sop[p] & deep[p];
      link_from[p] = wr_valid[p] ? hist2[p] : hist3[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk0_en <= '0;
      lk1_en <= '0;
    end else begin
      lk0_en <= link_now[0] ? (NUM_BANKS'(1) << link_from[0][ADDR_BITS-1 -: 2]) : '0;
      lk1_en <= link_now[1] ? (NUM_BANKS'(1) << link_from[1][ADDR_BITS-1 -: 2]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    lk0_index <= link_from[0][INDEX_BITS-1:0];
    lk1_index <= link_from[1][INDEX_BITS-1:0];
  end

  // the link goes out with the write of the cell it points to, from the same registers
  assign lk0_link = {wr0_bank, wr0_index};
  assign lk0_tag  = wr0_tag;
  assign lk1_link = {wr1_bank, wr1_index};
  assign lk1_tag  = wr1_tag;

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

  // a credited cell always finds a bank
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(keep[0] && !found[0])) else $error("port 0 cell admitted with no bank room");
      assert (!(keep[1] && !found[1])) else $error("port 1 cell admitted with no bank room");
    end
  end

  // every cell on its way has an empty entry and a queued index in its bank
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ({1'b0, unseen[b]} <= {1'b0, wb_free[b]}) else $error("bank %0d has %0d cells on their way and %0d empty entries", b, unseen[b], wb_free[b]);
        assert ({1'b0, unseen[b]} <= {1'b0, alloc_count[b]}) else $error("bank %0d has %0d cells on their way and %0d queued indices", b, unseen[b], alloc_count[b]);
      end
    end
  end

endmodule
