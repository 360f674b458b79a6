// Unit testbench of the bank partition, checked cycle by cycle against the interface specification
module dbm_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WB_DEPTH    = dbm_pkg::WB_DEPTH;
  localparam int ALLOC_DEPTH = dbm_pkg::ALLOC_DEPTH;
  localparam int NUM_CELLS   = 256;
  localparam int WAIT_LIMIT  = 16;
  localparam int LINK_QUEUE  = 8;
  localparam int TRIM_LENGTH = 50;
  localparam int HISTORY     = 8;
  localparam int MAX_ERRORS  = 5;
  localparam int MAX_CYCLES  = 60000;

  localparam int CELL_FREE     = 0;
  localparam int CELL_BUFFERED = 1;
  localparam int CELL_WRITTEN  = 2;

  localparam int LINK_NONE    = 0;
  localparam int LINK_PENDING = 1;
  localparam int LINK_DONE    = 2;

  // clock, period from +period_ns
  real  period_ns;
  int   period_ps;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // bank pins
  logic                       rst_n;
  logic                       scan_en;
  logic [7:0]                 scan_in;
  logic [7:0]                 scan_out;
  logic [5:0]                 cfg_trim_dscp;
  logic                       wr0_en;
  logic [7:0]                 wr0_index;
  logic [3:0]                 wr0_tag;
  logic [511:0]               wr0_data;
  logic                       wr1_en;
  logic [7:0]                 wr1_index;
  logic [3:0]                 wr1_tag;
  logic [511:0]               wr1_data;
  logic                       wr_done;
  logic                       wr_done_port;
  logic [3:0]                 wr_done_tag;
  logic [2:0]                 wb_free;
  logic                       rd_block;
  logic                       lk0_en;
  logic [7:0]                 lk0_index;
  logic [9:0]                 lk0_link;
  logic [3:0]                 lk0_tag;
  logic                       lk1_en;
  logic [7:0]                 lk1_index;
  logic [9:0]                 lk1_link;
  logic [3:0]                 lk1_tag;
  logic                       lk_done;
  logic                       lk_done_port;
  logic [3:0]                 lk_done_tag;
  logic [ALLOC_DEPTH*8-1:0]   alloc_index;
  logic [2:0]                 alloc_count;
  logic [8:0]                 alloc_free;
  logic                       rd_en;
  logic                       rd_link_en;
  logic [7:0]                 rd_index;
  logic                       rd_free;
  logic                       rd_rewrite;
  logic [9:0]                 rd_link;
  logic [511:0]               rd_data;

  dbm_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_trim_dscp (cfg_trim_dscp),
    .wr0_en        (wr0_en),
    .wr0_index     (wr0_index),
    .wr0_tag       (wr0_tag),
    .wr0_data      (wr0_data),
    .wr1_en        (wr1_en),
    .wr1_index     (wr1_index),
    .wr1_tag       (wr1_tag),
    .wr1_data      (wr1_data),
    .wr_done       (wr_done),
    .wr_done_port  (wr_done_port),
    .wr_done_tag   (wr_done_tag),
    .wb_free       (wb_free),
    .rd_block      (rd_block),
    .lk0_en        (lk0_en),
    .lk0_index     (lk0_index),
    .lk0_link      (lk0_link),
    .lk0_tag       (lk0_tag),
    .lk1_en        (lk1_en),
    .lk1_index     (lk1_index),
    .lk1_link      (lk1_link),
    .lk1_tag       (lk1_tag),
    .lk_done       (lk_done),
    .lk_done_port  (lk_done_port),
    .lk_done_tag   (lk_done_tag),
    .alloc_index   (alloc_index),
    .alloc_count   (alloc_count),
    .alloc_free    (alloc_free),
    .rd_en         (rd_en),
    .rd_link_en    (rd_link_en),
    .rd_index      (rd_index),
    .rd_free       (rd_free),
    .rd_rewrite    (rd_rewrite),
    .rd_link       (rd_link),
    .rd_data       (rd_data)
  );

  // cell model
  int           cell_state [NUM_CELLS];
  int           free_cycle [NUM_CELLS];
  logic [511:0] cell_data  [NUM_CELLS];
  int           link_state [NUM_CELLS];
  logic [9:0]   link_value [NUM_CELLS];
  int           used_cells;

  // write buffer and link queue, oldest first
  typedef struct packed {
    logic [31:0] cycle;
    logic [7:0]  index;
    logic        port;
    logic [3:0]  tag;
    logic [9:0]  link;
  } entry_t;

  entry_t write_queue [$];
  entry_t link_queue  [$];
  bit     write_due;
  bit     link_due;

  // expected read results by issue cycle
  bit           read_expected [HISTORY];
  logic [511:0] read_value    [HISTORY];
  bit           read_rewrite  [HISTORY];
  logic [5:0]   read_dscp     [HISTORY];
  bit           link_expected [HISTORY];
  logic [9:0]   link_result   [HISTORY];
  bit           link_held;
  logic [9:0]   link_held_value;

  // sampled outputs of this cycle and the one before
  logic                     s_wr_done;
  logic                     s_wr_done_port;
  logic [3:0]               s_wr_done_tag;
  logic [2:0]               s_wb_free;
  logic                     s_rd_block;
  logic                     s_lk_done;
  logic                     s_lk_done_port;
  logic [3:0]               s_lk_done_tag;
  logic [ALLOC_DEPTH*8-1:0] s_alloc_index;
  logic [2:0]               s_alloc_count;
  logic [8:0]               s_alloc_free;
  logic [9:0]               s_rd_link;
  logic [511:0]             s_rd_data;
  logic                     p_rd_block;
  logic [ALLOC_DEPTH*8-1:0] p_alloc_index;
  int                       p_alloc_count;
  int                       last_pops;
  int                       last_frees;
  int                       link_writes;

  // traffic settings
  int write_pct;
  int both_pct;
  int read_pct;
  int read_link_pct;
  int read_free_pct;
  int rewrite_pct;
  int link_pct;
  int link_only_pct;
  int link_free_pct;
  int free_only_pct;
  int plan_free_pct;
  int link_pattern;
  int zero_cells;
  bit hold_cells;
  bit balance;

  // planned frees, link targets and link reads, taken in order
  int           free_plan      [$];
  int           link_plan      [$];
  int           link_read_plan [$];

  // run state
  int    cycle;
  int    errors;
  bit    reset_active;
  bit    reset_garbage;
  bit    reset_before;
  bit    model_on;
  string test_name;
  string inject_name;
  bit    inject_now;

  // results
  int reads_checked;
  int rewrites_checked;
  int links_checked;
  int writes_done;
  int links_done;
  int frees_done;
  int block_cycles;
  int max_wait;
  int fills;
  int resets_done;

  // errors end the run early, so that a broken design fails fast
  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit injecting(input string name);
    return inject_now && inject_name == name;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic int slot_of(input int at);
    return ((at % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int entry_at(input logic [ALLOC_DEPTH*8-1:0] queue, input int k);
    return int'(queue[8*k +: 8]);
  endfunction

  // ones' complement sum, folded to 16 bits
  function automatic logic [15:0] fold(input logic [31:0] total);
    logic [31:0] value;
    value = total;
    while (value > 32'hFFFF) begin
      value = (value & 32'hFFFF) + (value >> 16);
    end
    return value[15:0];
  endfunction

  // The IPv4 header is cell bytes 14 to 33, held here as ten 16-bit words in wire order.
  typedef logic [15:0] words_t [10];

  function automatic words_t header_words(input logic [159:0] header);
    words_t words;
    for (int n = 0; n < 10; n++) begin
      words[n] = {header[16*n +: 8], header[16*n+8 +: 8]};
    end
    return words;
  endfunction

  function automatic logic [159:0] header_bits(input words_t words);
    logic [159:0] header;
    for (int n = 0; n < 10; n++) begin
      header[16*n +: 16] = {words[n][7:0], words[n][15:8]};
    end
    return header;
  endfunction

  // ~m + m' of the words that the rewrite changes
  function automatic logic [31:0] change_terms(input words_t words, input logic [5:0] dscp);
    logic [31:0] terms;
    terms = {16'h0000, ~words[0]} + 32'({words[0][15:8], dscp, words[0][1:0]});
    if (words[1] > 16'(TRIM_LENGTH)) begin
      terms = terms + {16'h0000, ~words[1]} + 32'(TRIM_LENGTH);
    end
    return terms;
  endfunction

  // rewrite as specified: DSCP from the configuration, ECN kept, total length min(old, 50), and
  // HC' = ~(~HC + ~m + m') over the changed words
  function automatic logic [159:0] rewritten(input logic [159:0] header, input logic [5:0] dscp);
    words_t words;
    words    = header_words(header);
    words[5] = ~fold({16'h0000, ~words[5]} + change_terms(words, dscp));
    words[0] = {words[0][15:8], dscp, words[0][1:0]};
    if (words[1] > 16'(TRIM_LENGTH)) begin
      words[1] = 16'(TRIM_LENGTH);
    end
    return header_bits(words);
  endfunction

  // random header near the rewrite's corners, or one whose rewritten checksum is 0x0000
  function automatic logic [159:0] random_header(input logic [159:0] header, input bit zero_result,
                                                 input logic [5:0] dscp);
    words_t      words;
    logic [31:0] total;
    logic [7:0]  tos;
    words = header_words(header);
    case ($urandom_range(0, 11))
      0:       words[1] = 16'd0;
      1:       words[1] = 16'($urandom_range(1, TRIM_LENGTH - 1));
      2:       words[1] = 16'(TRIM_LENGTH);
      3:       words[1] = 16'(TRIM_LENGTH + 1);
      4:       words[1] = 16'hFFFF;
      5:       words[1] = 16'h8000;
      6:       words[1] = 16'h7FFF;
      7:       words[1] = 16'($urandom_range(20, 1500));
      default: words[1] = 16'($urandom);
    endcase
    case ($urandom_range(0, 5))
      0:       tos = 8'h01 << $urandom_range(0, 7);
      1:       tos = ~(8'h01 << $urandom_range(0, 7));
      2:       tos = 8'(2'($urandom));
      default: tos = 8'($urandom);
    endcase
    words[0][7:0] = tos;
    total = 0;
    for (int n = 0; n < 10; n++) begin
      if (n != 5) begin
        total = total + 32'(words[n]);
      end
    end
    case ($urandom_range(0, 5))
      0:       words[5] = 16'h0000;
      1:       words[5] = 16'hFFFF;
      2:       words[5] = 16'($urandom);
      default: words[5] = ~fold(total);
    endcase
    if (zero_result) begin
      words[1] = 16'($urandom_range(TRIM_LENGTH + 1, 1500));
      words[5] = fold(change_terms(words, dscp));
    end
    return header_bits(words);
  endfunction

  // random cell of a given kind, starting at a random index
  localparam int FIND_READ       = 0;
  localparam int FIND_LINK_READ  = 1;
  localparam int FIND_LINK_WRITE = 2;
  localparam int FIND_BUFFERED   = 3;
  localparam int FIND_FREE       = 4;

  function automatic bit fits(input int kind, input int k);
    case (kind)
      FIND_READ:       return cell_state[k] == CELL_WRITTEN && link_state[k] != LINK_PENDING;
      FIND_LINK_READ:  return cell_state[k] == CELL_WRITTEN && link_state[k] == LINK_DONE;
      FIND_LINK_WRITE: return cell_state[k] != CELL_FREE && link_state[k] == LINK_NONE;
      FIND_BUFFERED:   return cell_state[k] == CELL_BUFFERED;
      default:         return cell_state[k] == CELL_FREE;
    endcase
  endfunction

  function automatic int find_cell(input int kind, input int exclude);
    int start;
    start = $urandom_range(0, NUM_CELLS - 1);
    for (int i = 0; i < NUM_CELLS; i++) begin
      int k;
      k = (start + i) % NUM_CELLS;
      if (k != exclude && fits(kind, k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // link value for a cell, random or one of the fixed patterns
  function automatic logic [9:0] link_for(input int index);
    case (link_pattern)
      1:       return {2'($urandom), 8'(index)};
      2:       return ~{2'($urandom), 8'(index)};
      3:       return 10'h001 << (index % 10);
      4:       return ~(10'h001 << (index % 10));
      default: return 10'($urandom);
    endcase
  endfunction

  // one clock cycle
  // At each falling edge the bank's outputs are sampled and checked against the model, and then
  // this cycle's commands are driven and entered into the model. The sequence below only changes
  // settings between cycles, waiting for cycle_done.
  event cycle_done;

  task automatic step();
    @(cycle_done);
  endtask

  always @(negedge clk) begin
    cycle_work();
    -> cycle_done;
  end

  task automatic cycle_work();
    cycle = cycle + 1;
    s_wr_done      = wr_done;
    s_wr_done_port = wr_done_port;
    s_wr_done_tag  = wr_done_tag;
    s_wb_free      = wb_free;
    s_rd_block     = rd_block;
    s_lk_done      = lk_done;
    s_lk_done_port = lk_done_port;
    s_lk_done_tag  = lk_done_tag;
    s_alloc_index  = alloc_index;
    s_alloc_count  = alloc_count;
    s_alloc_free   = alloc_free;
    s_rd_link      = rd_link;
    s_rd_data      = rd_data;

    if (reset_before) begin
      check_reset_values();
      clear_model();
      model_on = 1'b1;
    end else if (model_on) begin
      check_outputs();
    end

    rst_n = !reset_active;
    if (reset_active) begin
      reset_inputs();
    end else begin
      drive_commands();
    end

    reset_before  = reset_active;
    p_rd_block    = s_rd_block;
    p_alloc_index = s_alloc_index;
    p_alloc_count = int'(s_alloc_count);
    if (cycle > MAX_CYCLES) begin
      fail("run too long");
    end
  endtask

  // outputs after a cycle in reset
  task automatic check_reset_values();
    if (s_wr_done || s_lk_done || s_rd_block || s_wb_free != 3'(WB_DEPTH) ||
        s_alloc_count != 3'd0 || s_alloc_free != 9'(NUM_CELLS)) begin
      fail($sformatf("in reset: wr_done %0d lk_done %0d rd_block %0d wb_free %0d", s_wr_done,
                     s_lk_done, s_rd_block, s_wb_free));
      fail($sformatf("in reset: alloc_count %0d alloc_free %0d", s_alloc_count, s_alloc_free));
    end
  endtask

  task automatic clear_model();
    for (int k = 0; k < NUM_CELLS; k++) begin
      cell_state[k] = CELL_FREE;
      free_cycle[k] = -1000;
      link_state[k] = LINK_NONE;
    end
    for (int h = 0; h < HISTORY; h++) begin
      read_expected[h] = 1'b0;
      link_expected[h] = 1'b0;
    end
    write_queue.delete();
    link_queue.delete();
    write_due   = 1'b0;
    link_due    = 1'b0;
    link_held   = 1'b0;
    used_cells  = 0;
    link_writes = 0;
    last_pops   = 0;
    last_frees  = 0;
  endtask

  // every output against the model of the previous cycle's commands
  task automatic check_outputs();
    int slot;

    if ($isunknown({s_wr_done, s_wr_done_port, s_wr_done_tag, s_wb_free, s_rd_block, s_lk_done,
                    s_lk_done_port, s_lk_done_tag, s_alloc_index, s_alloc_count, s_alloc_free,
                    s_rd_link})) begin
      fail("unknown value on a control output");
    end

    check_write_done();
    check_link_done();

    // empty entries, exact
    if (int'(s_wb_free) != WB_DEPTH - write_queue.size()) begin
      fail($sformatf("wb_free %0d, expected %0d", s_wb_free, WB_DEPTH - write_queue.size()));
    end

    // no buffered cell past its 16 cycles
    foreach (write_queue[e]) begin
      if (int'(write_queue[e].cycle) + WAIT_LIMIT + 1 < cycle) begin
        fail($sformatf("cell %0d captured in cycle %0d is still buffered", write_queue[e].index,
                       write_queue[e].cycle));
      end
    end

    // The bank reserves a write cycle only when it must. rd_block in cycle c reserves c+1. Were
    // every unreserved cycle from c+1 on taken by a read, the write cycles left by cycle c+1+j
    // would be the one reserved for c (rd_block in c-1) and j more reservations in c+1..c+j. A
    // cell captured in cycle t must be written by t+17, so rd_block must rise exactly when, for
    // some j, more buffered cells fall due by c+1+j than those cycles can take.
    begin
      bit needed;
      needed = 1'b0;
      for (int j = 0; j <= WB_DEPTH; j++) begin
        int due;
        due = 0;
        foreach (write_queue[e]) begin
          if (int'(write_queue[e].cycle) + WAIT_LIMIT + 1 <= cycle + 1 + j) begin
            due = due + 1;
          end
        end
        if (due > j + int'(p_rd_block)) begin
          needed = 1'b1;
        end
      end
      if (s_rd_block != needed) begin
        fail($sformatf("rd_block %0d, expected %0d with %0d cells buffered", s_rd_block, needed,
                       write_queue.size()));
      end
      if (s_rd_block) begin
        block_cycles = block_cycles + 1;
      end
    end

    check_allocation();

    // read data, three cycles after the command
    slot = slot_of(cycle - 3);
    if (read_expected[slot]) begin
      logic [511:0] expected;
      expected = read_value[slot];
      if (read_rewrite[slot]) begin
        expected[271:112] = rewritten(expected[271:112], read_dscp[slot]);
        rewrites_checked  = rewrites_checked + 1;
      end
      if (s_rd_data !== expected) begin
        fail($sformatf("rd_data\n  got      %h\n  expected %h", s_rd_data, expected));
      end
      reads_checked = reads_checked + 1;
    end
    read_expected[slot] = 1'b0;

    // link, two cycles after the command, then held
    slot = slot_of(cycle - 2);
    if (link_expected[slot]) begin
      link_held       = 1'b1;
      link_held_value = link_result[slot];
      links_checked   = links_checked + 1;
    end
    link_expected[slot] = 1'b0;
    if (link_held && s_rd_link !== link_held_value) begin
      fail($sformatf("rd_link %h, expected %h", s_rd_link, link_held_value));
    end
  endtask

  // The write in cycle w is of the oldest buffered cell. Cells captured together may be written
  // in either order, and their ports tell them apart.
  task automatic check_write_done();
    if (!write_due) begin
      if (s_wr_done) begin
        fail("wr_done without a write");
      end
      return;
    end
    if (!s_wr_done) begin
      fail($sformatf("no wr_done for the write of cell %0d", write_queue[0].index));
      void'(write_queue.pop_front());
      return;
    end
    for (int e = 0; e < 2 && e < write_queue.size(); e++) begin
      if (write_queue[e].cycle == write_queue[0].cycle && write_queue[e].port == s_wr_done_port &&
          write_queue[e].tag == s_wr_done_tag) begin
        int index;
        int waited;
        index  = int'(write_queue[e].index);
        waited = cycle - 2 - int'(write_queue[e].cycle);
        if (waited > max_wait) begin
          max_wait = waited;
        end
        cell_state[index] = CELL_WRITTEN;
        writes_done       = writes_done + 1;
        write_queue.delete(e);
        return;
      end
    end
    fail($sformatf("wr_done port %0d tag %0d, expected port %0d tag %0d (cell %0d)", s_wr_done_port,
                   s_wr_done_tag, write_queue[0].port, write_queue[0].tag, write_queue[0].index));
    void'(write_queue.pop_front());
  endtask

  // The link queue writes one link a cycle in arrival order. Links of one cycle from both ports
  // may be written in either order.
  task automatic check_link_done();
    if (!link_due) begin
      if (s_lk_done) begin
        fail("lk_done without a link write");
      end
      return;
    end
    if (!s_lk_done) begin
      fail($sformatf("no lk_done for the link of cell %0d", link_queue[0].index));
      void'(link_queue.pop_front());
      return;
    end
    for (int e = 0; e < 2 && e < link_queue.size(); e++) begin
      if (link_queue[e].cycle == link_queue[0].cycle && link_queue[e].port == s_lk_done_port &&
          link_queue[e].tag == s_lk_done_tag) begin
        link_state[int'(link_queue[e].index)] = LINK_DONE;
        links_done = links_done + 1;
        link_queue.delete(e);
        return;
      end
    end
    fail($sformatf("lk_done port %0d tag %0d, expected port %0d tag %0d (cell %0d)", s_lk_done_port,
                   s_lk_done_tag, link_queue[0].port, link_queue[0].tag, link_queue[0].index));
    void'(link_queue.pop_front());
  endtask

  // The queue loses its popped entries from the front and keeps the others in order. A new entry
  // is a free cell freed at least two cycles ago that is not offered already. While the queue has
  // room and a cell freed at least three cycles ago is neither queued nor in use, at least one
  // entry comes in. alloc_free counts a free by the second cycle after its command.
  task automatic check_allocation();
    int remaining;
    int count;
    count     = int'(s_alloc_count);
    remaining = p_alloc_count - last_pops;
    if (count > ALLOC_DEPTH) begin
      fail($sformatf("alloc_count %0d", count));
      return;
    end
    if (count < remaining) begin
      fail($sformatf("alloc_count %0d after %0d of %0d entries were used", count, last_pops,
                     p_alloc_count));
    end
    for (int k = 0; k < remaining && k < count; k++) begin
      if (entry_at(s_alloc_index, k) != entry_at(p_alloc_index, k + last_pops)) begin
        fail($sformatf("allocation entry %0d is %0d, expected %0d", k, entry_at(s_alloc_index, k),
                       entry_at(p_alloc_index, k + last_pops)));
      end
    end
    for (int k = remaining; k < count; k++) begin
      int offered;
      offered = entry_at(s_alloc_index, k);
      if (cell_state[offered] != CELL_FREE || free_cycle[offered] > cycle - 2) begin
        fail($sformatf("allocation queue offers cell %0d, which is in use", offered));
      end
      for (int m = 0; m < k; m++) begin
        if (entry_at(s_alloc_index, m) == offered) begin
          fail($sformatf("allocation queue offers cell %0d twice", offered));
        end
      end
    end
    if (p_alloc_count < ALLOC_DEPTH && count <= remaining) begin
      for (int k = 0; k < NUM_CELLS; k++) begin
        if (cell_state[k] == CELL_FREE && free_cycle[k] <= cycle - 3) begin
          bit queued;
          queued = 1'b0;
          for (int m = 0; m < p_alloc_count; m++) begin
            queued = queued || entry_at(p_alloc_index, m) == k;
          end
          if (!queued) begin
            fail($sformatf("no refill of the allocation queue although cell %0d is free", k));
            break;
          end
        end
      end
    end
    if (int'(s_alloc_free) > NUM_CELLS - used_cells ||
        int'(s_alloc_free) < NUM_CELLS - used_cells - last_frees) begin
      fail($sformatf("alloc_free %0d, expected %0d", s_alloc_free, NUM_CELLS - used_cells));
    end
  endtask

  // inputs in a reset cycle: idle, or random values that the bank must not take
  task automatic reset_inputs();
    idle_inputs();
    if (reset_garbage) begin
      wr0_en     = 1'($urandom);
      wr1_en     = 1'($urandom);
      lk0_en     = 1'($urandom);
      lk1_en     = 1'($urandom);
      rd_en      = 1'($urandom);
      rd_link_en = 1'($urandom);
      rd_free    = 1'($urandom);
    end
  endtask

  // idle commands, with random values on every pin that no enable selects
  task automatic idle_inputs();
    wr0_en     = 1'b0;
    wr1_en     = 1'b0;
    lk0_en     = 1'b0;
    lk1_en     = 1'b0;
    rd_en      = 1'b0;
    rd_link_en = 1'b0;
    rd_free    = 1'b0;
    rd_rewrite = 1'($urandom);
    rd_index   = 8'($urandom);
    wr0_index  = 8'($urandom);
    wr1_index  = 8'($urandom);
    wr0_tag    = 4'($urandom);
    wr1_tag    = 4'($urandom);
    lk0_index  = 8'($urandom);
    lk1_index  = 8'($urandom);
    lk0_link   = 10'($urandom);
    lk1_link   = 10'($urandom);
    lk0_tag    = 4'($urandom);
    lk1_tag    = 4'($urandom);
    wr0_data[31:0]   = $urandom;
    wr1_data[31:0]   = $urandom;
    wr0_data[511:480] = $urandom;
    wr1_data[511:480] = $urandom;
  endtask

  // this cycle's commands, as the top would drive them
  task automatic drive_commands();
    int room;
    int offered;
    int writes;
    int link_room;
    int links;
    int link_cell [2];
    entry_t captured [$];
    entry_t linked [$];
    int     frees;

    idle_inputs();
    frees = 0;

    // writes from the head of the allocation queue, bus 0 first
    room    = int'(s_wb_free);
    offered = int'(s_alloc_count);
    if (injecting("wb_overflow")) begin
      room = 2;
    end
    writes = 0;
    if (chance(write_pct) && room >= 1 && offered >= 1) begin
      writes = (room >= 2 && offered >= 2 && chance(both_pct)) ? 2 : 1;
    end
    for (int n = 0; n < writes; n++) begin
      int           index;
      int           port;
      logic [3:0]   tag;
      logic [511:0] content;
      index = entry_at(s_alloc_index, n);
      if (injecting("wrong_index")) begin
        index = entry_at(s_alloc_index, n + 1);
      end
      port  = (writes == 2) ? n : int'($urandom_range(0, 1));
      tag   = 4'($urandom);
      for (int i = 0; i < 16; i++) begin
        content[32*i +: 32] = $urandom;
      end
      content[271:112] = random_header(content[271:112], zero_cells > 0, cfg_trim_dscp);
      if (zero_cells > 0) begin
        zero_cells = zero_cells - 1;
      end
      cell_state[index] = CELL_BUFFERED;
      cell_data[index]  = content;
      link_state[index] = LINK_NONE;
      used_cells        = used_cells + 1;
      captured.push_back('{cycle: 32'(cycle), index: 8'(index), port: 1'(port), tag: tag,
                           link: '0});
      if (port == 0) begin
        wr0_en    = 1'b1;
        wr0_index = 8'(index);
        wr0_tag   = tag;
        wr0_data  = content;
      end else begin
        wr1_en    = 1'b1;
        wr1_index = 8'(index);
        wr1_tag   = tag;
        wr1_data  = content;
      end
    end
    last_pops = writes;

    // link writes into allocated cells, never more than the queue can hold
    link_room    = LINK_QUEUE - link_queue.size() + ((link_queue.size() > 0) ? 1 : 0);
    links        = 0;
    link_cell[0] = -1;
    link_cell[1] = -1;
    for (int port = 0; port < 2; port++) begin
      if (chance(link_pct) && (links < link_room || injecting("link_overflow"))) begin
        int         index;
        logic [9:0] value;
        logic [3:0] tag;
        index = -1;
        while (link_plan.size() > 0 && !fits(FIND_LINK_WRITE, link_plan[0])) begin
          void'(link_plan.pop_front());
        end
        if (link_plan.size() > 0) begin
          index = link_plan.pop_front();
        end else begin
          index = find_cell(FIND_LINK_WRITE, link_cell[0]);
        end
        if (index >= 0) begin
          value             = link_for(index);
          tag               = 4'($urandom);
          link_cell[port]   = index;
          link_state[index] = LINK_PENDING;
          link_value[index] = value;
          linked.push_back('{cycle: 32'(cycle), index: 8'(index), port: 1'(port), tag: tag,
                             link: value});
          links = links + 1;
          if (port == 0) begin
            lk0_en    = 1'b1;
            lk0_index = 8'(index);
            lk0_link  = value;
            lk0_tag   = tag;
          end else begin
            lk1_en    = 1'b1;
            lk1_index = 8'(index);
            lk1_link  = value;
            lk1_tag   = tag;
          end
        end
      end
    end

    // one read command: a planned free, a data read, a link-only read or a free alone
    while (free_plan.size() > 0 && cell_state[free_plan[0]] == CELL_FREE) begin
      void'(free_plan.pop_front());
    end
    if (balance) begin
      read_free_pct = (used_cells > 180) ? 60 : ((used_cells < 120) ? 5 : 25);
    end
    if (free_plan.size() > 0 && chance(plan_free_pct) && fits(FIND_READ, free_plan[0])) begin
      int index;
      index = free_plan.pop_front();
      issue_read(index, !p_rd_block && chance(30), link_state[index] == LINK_DONE && chance(50),
                 1'b1);
      frees = 1;
    end else if ((!p_rd_block || injecting("rd_block")) && chance(read_pct)) begin
      int index;
      index = find_cell(FIND_READ, -1);
      if (index >= 0) begin
        bit with_free;
        with_free = !hold_cells && chance(read_free_pct);
        issue_read(index, 1'b1, link_state[index] == LINK_DONE && chance(read_link_pct), with_free);
        frees = int'(with_free);
      end
    end else if (link_read_plan.size() > 0 && chance(link_only_pct)) begin
      int index;
      index = link_read_plan[0];
      if (fits(FIND_LINK_READ, index)) begin
        void'(link_read_plan.pop_front());
        issue_read(index, !p_rd_block && chance(25), 1'b1, 1'b0);
      end else if (!fits(FIND_READ, index) && cell_state[index] != CELL_BUFFERED) begin
        void'(link_read_plan.pop_front());
      end
    end else if (chance(link_only_pct)) begin
      int index;
      index = find_cell(FIND_LINK_READ, -1);
      if (index >= 0) begin
        bit with_free;
        with_free = !hold_cells && chance(link_free_pct);
        issue_read(index, 1'b0, 1'b1, with_free);
        frees = int'(with_free);
      end
    end else if (!hold_cells && chance(free_only_pct)) begin
      int index;
      index = find_cell(FIND_READ, -1);
      if (index >= 0) begin
        issue_read(index, 1'b0, 1'b0, 1'b1);
        frees = 1;
      end
    end
    last_frees = frees;
    inject_commands();

    // the write of this cycle, then the cells captured at its end
    write_due = !rd_en && write_queue.size() > 0;
    foreach (captured[n]) begin
      write_queue.push_back(captured[n]);
    end

    // the link written in this cycle, then the links queued at its end
    link_due = link_queue.size() > 0;
    if (link_due) begin
      link_writes = link_writes + 1;
    end
    foreach (linked[n]) begin
      link_queue.push_back(linked[n]);
    end
  endtask

  // read command on rd_index, with its results entered into the model
  task automatic issue_read(input int index, input bit with_data, input bit with_link,
                            input bit with_free);
    int slot;
    slot       = slot_of(cycle);
    rd_index   = 8'(index);
    rd_en      = with_data;
    rd_link_en = with_link;
    rd_free    = with_free;
    if (with_data) begin
      rd_rewrite = chance(rewrite_pct);
      read_expected[slot] = 1'b1;
      read_rewrite[slot]  = rd_rewrite;
      read_dscp[slot]     = cfg_trim_dscp;
      read_value[slot]    = cell_data[index];
    end
    if (with_link) begin
      link_expected[slot] = 1'b1;
      link_result[slot]   = link_value[index];
    end
    if (with_free) begin
      cell_state[index] = CELL_FREE;
      free_cycle[index] = cycle;
      link_state[index] = LINK_NONE;
      used_cells        = used_cells - 1;
      frees_done        = frees_done + 1;
    end
  endtask

  // protocol violations that the bank's assertions must stop
  task automatic inject_commands();
    int index;
    if (!inject_now) begin
      return;
    end
    case (inject_name)
      "double_free": begin
        index = find_cell(FIND_FREE, -1);
        if (index >= 0) begin
          rd_en      = 1'b0;
          rd_link_en = 1'b0;
          rd_free    = 1'b1;
          rd_index   = 8'(index);
        end
      end
      "buffer_read": begin
        index = find_cell(FIND_BUFFERED, -1);
        if (index >= 0 && !p_rd_block) begin
          rd_en      = 1'b1;
          rd_link_en = 1'b0;
          rd_free    = 1'b0;
          rd_index   = 8'(index);
        end
      end
      "pending_link": begin
        if (link_queue.size() > 0) begin
          rd_en      = 1'b0;
          rd_link_en = 1'b1;
          rd_free    = 1'b0;
          rd_index   = link_queue[link_queue.size() - 1].index;
        end
      end
      "early_write": begin
        wr0_en    = 1'b1;
        wr0_index = 8'($urandom);
      end
      default: begin
      end
    endcase
  endtask

  // settings
  task automatic quiet();
    write_pct     = 0;
    both_pct      = 0;
    read_pct      = 0;
    read_link_pct = 0;
    read_free_pct = 0;
    rewrite_pct   = 0;
    link_pct      = 0;
    link_only_pct = 0;
    link_free_pct = 0;
    free_only_pct = 0;
    plan_free_pct = 0;
    hold_cells    = 1'b0;
    balance       = 1'b0;
  endtask

  task automatic set_traffic(input int write_percent, input int both_percent,
                             input int read_percent, input int link_percent);
    quiet();
    write_pct     = write_percent;
    both_pct      = both_percent;
    read_pct      = read_percent;
    link_pct      = link_percent;
    read_link_pct = 50;
    read_free_pct = 40;
    rewrite_pct   = 30;
    link_only_pct = 20;
    link_free_pct = 40;
    free_only_pct = 10;
    plan_free_pct = 100;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // reset of the given length; traffic may go on right after it
  task automatic reset_bank(input int length, input bit garbage, input bit keep_traffic);
    reset_active  = 1'b1;
    reset_garbage = garbage;
    repeat (length) begin
      step();
    end
    reset_active = 1'b0;
    resets_done  = resets_done + 1;
    free_plan.delete();
    link_plan.delete();
    link_read_plan.delete();
    if (!keep_traffic) begin
      quiet();
      repeat (ALLOC_DEPTH + 1) begin
        step();
      end
      if (s_alloc_count != 3'(ALLOC_DEPTH)) begin
        fail($sformatf("bank not primed %0d cycles after reset, alloc_count %0d", ALLOC_DEPTH,
                       s_alloc_count));
      end
    end
  endtask

  // wait until every buffered cell and link is written
  task automatic drain();
    int guard;
    quiet();
    guard = 0;
    while (write_queue.size() > 0 || link_queue.size() > 0 || write_due || link_due) begin
      step();
      guard = guard + 1;
      if (guard > 100) begin
        fail("buffered cells or links not written within 100 idle cycles");
        break;
      end
    end
    repeat (4) begin
      step();
    end
  endtask

  // fill every free cell, whichever order the bank hands them out in
  task automatic fill_all(input int both_percent, input int read_percent);
    int guard;
    set_traffic(100, both_percent, read_percent, 0);
    read_free_pct = 0;
    link_only_pct = 0;
    free_only_pct = 0;
    guard = 0;
    while (used_cells < NUM_CELLS) begin
      step();
      guard = guard + 1;
      if (guard > 4 * NUM_CELLS) begin
        fail($sformatf("only %0d cells allocated after %0d cycles", used_cells, guard));
        break;
      end
    end
    drain();
    if (s_alloc_free != 9'd0 || s_alloc_count != 3'd0) begin
      fail($sformatf("every cell in use, yet alloc_free %0d and alloc_count %0d", s_alloc_free,
                     s_alloc_count));
    end
    fills = fills + 1;
  endtask

  // wait until the free plan is done
  task automatic finish_plan(input int limit);
    int guard;
    guard = 0;
    while (free_plan.size() > 0) begin
      step();
      guard = guard + 1;
      if (guard > limit) begin
        fail($sformatf("%0d planned frees not done", free_plan.size()));
        break;
      end
    end
  endtask

  function automatic bit planned(input int index);
    foreach (free_plan[n]) begin
      if (free_plan[n] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void plan_permutation(ref int plan [$]);
    int order [NUM_CELLS];
    for (int k = 0; k < NUM_CELLS; k++) begin
      order[k] = k;
    end
    for (int k = NUM_CELLS - 1; k > 0; k--) begin
      int other;
      int swap;
      other        = $urandom_range(0, k);
      swap         = order[k];
      order[k]     = order[other];
      order[other] = swap;
    end
    for (int k = 0; k < NUM_CELLS; k++) begin
      plan.push_back(order[k]);
    end
  endfunction

  // runs
  task automatic run_random();
    $display("run random");
    cfg_trim_dscp = 6'($urandom);
    for (int part = 0; part < 6; part++) begin
      set_traffic($urandom_range(30, 100), $urandom_range(0, 80), $urandom_range(20, 90),
                  $urandom_range(10, 80));
      read_free_pct = $urandom_range(10, 70);
      free_only_pct = $urandom_range(0, 30);
      run(700);
      if (part == 1) begin
        reset_bank($urandom_range(1, 3), 1'b1, 1'b1);
      end
      if (part == 3) begin
        reset_bank(2, 1'b1, 1'b0);
      end
    end
    drain();
  endtask

  task automatic run_exhaust();
    $display("run exhaust");

    // fill from reset, then free every cell alone and take it again
    fill_all(50, 0);
    set_traffic(100, 50, 0, 0);
    link_only_pct = 0;
    free_only_pct = 0;
    plan_permutation(free_plan);
    finish_plan(4 * NUM_CELLS);
    fill_all(50, 0);

    // free batches, from one group or spread, then fill again
    repeat (24) begin
      int size;
      int group;
      size  = $urandom_range(1, 12);
      group = $urandom_range(0, 3);
      for (int n = 0; n < size; n++) begin
        int index;
        if (chance(60)) begin
          index = 64 * group + int'($urandom_range(0, 63));
        end else begin
          index = int'($urandom_range(0, NUM_CELLS - 1));
        end
        if (cell_state[index] == CELL_WRITTEN && !planned(index)) begin
          free_plan.push_back(index);
        end
      end
      quiet();
      plan_free_pct = 100;
      finish_plan(64);
      run($urandom_range(0, 4));
      fill_all($urandom_range(0, 100), 0);
    end

    // free everything in random order, with reads in between
    set_traffic(0, 0, 30, 0);
    hold_cells    = 1'b1;
    plan_free_pct = 70;
    plan_permutation(free_plan);
    finish_plan(8 * NUM_CELLS);
    drain();
    run(8);
    if (s_alloc_free != 9'(NUM_CELLS) || s_alloc_count != 3'(ALLOC_DEPTH)) begin
      fail($sformatf("after freeing every cell, alloc_free %0d and alloc_count %0d", s_alloc_free,
                     s_alloc_count));
    end

    // fill with reads and frees going on, then release groups from the top down
    fill_all(70, 40);
    for (int group = 3; group >= 0; group--) begin
      for (int k = 63; k >= 0; k--) begin
        if (k % (group + 1) == 0) begin
          free_plan.push_back(64 * group + k);
        end
      end
    end
    set_traffic(0, 0, 0, 0);
    plan_free_pct = 100;
    finish_plan(2 * NUM_CELLS);
    fill_all(30, 20);

    // free and take back every cell together with random traffic
    set_traffic(60, 40, 40, 30);
    plan_free_pct = 50;
    plan_permutation(free_plan);
    finish_plan(8 * NUM_CELLS);
    drain();
  endtask

  task automatic run_links();
    $display("run links");
    link_pattern = 0;

    // every cell allocated, then links from both ports into all of them and each one read back
    for (int round = 0; round < 3; round++) begin
      fill_all(50, 0);
      set_traffic(0, 0, 20, 100);
      link_only_pct = 40;
      link_free_pct = 0;
      read_free_pct = 0;
      free_only_pct = 0;
      link_pattern  = round;
      plan_permutation(link_plan);
      while (link_plan.size() > 0) begin
        step();
      end
      drain();
      quiet();
      link_only_pct = 100;
      for (int k = 0; k < NUM_CELLS; k++) begin
        link_read_plan.push_back((k * 37 + round) % NUM_CELLS);
      end
      while (link_read_plan.size() > 0) begin
        step();
      end

      // Trim frees a cell in the command that reads its link. New cells get new links.
      set_traffic(70, 50, 0, 60);
      link_pattern  = round + 2;
      plan_free_pct = 80;
      link_only_pct = 0;
      free_only_pct = 0;
      for (int k = 0; k < NUM_CELLS; k++) begin
        if (link_state[k] == LINK_DONE) begin
          free_plan.push_back(k);
        end
      end
      finish_plan(8 * NUM_CELLS);
      drain();
      for (int k = 0; k < NUM_CELLS; k++) begin
        if (link_state[k] == LINK_DONE) begin
          link_read_plan.push_back(k);
        end
      end
      quiet();
      link_only_pct = 100;
      while (link_read_plan.size() > 0) begin
        step();
      end

      // reset with links still queued and the queue pointers away from zero
      set_traffic(40, 30, 0, 100);
      while (link_queue.size() < 3 || link_writes % LINK_QUEUE == 0) begin
        step();
      end
      reset_bank(round + 1, round == 1, 1'b0);
    end

    // links mixed with every other command
    set_traffic(60, 50, 60, 100);
    link_only_pct = 50;
    run(1500);
    drain();
  endtask

  task automatic run_starve();
    $display("run starve");
    fill_all(50, 0);
    set_traffic(0, 0, 0, 0);
    plan_free_pct = 100;
    for (int k = 0; k < NUM_CELLS; k += 3) begin
      free_plan.push_back(k);
    end
    finish_plan(NUM_CELLS);

    // reads in every cycle that rd_block leaves, writes in bursts of varied length
    for (int part = 0; part < 12; part++) begin
      int burst;
      int gap;
      set_traffic(0, $urandom_range(0, 100), (part % 3 == 2) ? 90 : 100, 20);
      balance = 1'b1;
      burst = $urandom_range(1, 12);
      gap   = $urandom_range(0, 20);
      repeat (8) begin
        write_pct = 100;
        run(burst);
        write_pct = $urandom_range(0, 30);
        run(gap);
      end
      write_pct = $urandom_range(40, 100);
      run(200);
    end
    drain();
  endtask

  task automatic run_rewrite();
    logic [5:0] dscp_values [$];
    $display("run rewrite");
    dscp_values.push_back(6'h00);
    dscp_values.push_back(6'h3F);
    for (int b = 0; b < 6; b++) begin
      dscp_values.push_back(6'h01 << b);
      dscp_values.push_back(~(6'h01 << b));
    end
    dscp_values.push_back(6'($urandom));
    dscp_values.push_back(6'($urandom));
    foreach (dscp_values[d]) begin
      quiet();
      run(4);
      cfg_trim_dscp = dscp_values[d];
      zero_cells = 4;
      set_traffic(80, 40, 70, 0);
      rewrite_pct   = 80;
      read_free_pct = 40;
      run(150);
    end
    drain();
  endtask

  // injected protocol violations
  task automatic run_injection();
    $display("injecting %s", inject_name);
    set_traffic(60, 30, 50, 30);
    run(300);
    if (inject_name == "early_write") begin
      reset_active  = 1'b1;
      reset_garbage = 1'b0;
      step();
      reset_active = 1'b0;
    end
    if (inject_name inside {"rd_block", "wb_overflow", "buffer_read"}) begin
      set_traffic(100, 100, 100, 0);
      hold_cells = 1'b1;
    end
    if (inject_name == "link_overflow") begin
      set_traffic(100, 100, 0, 0);
      run(60);
      link_pct = 100;
    end
    inject_now = 1'b1;
    run(40);
    $display("BENCH FAIL: injected %s was not detected", inject_name);
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #(real'(period_ps) / 1000.0 * real'(MAX_CYCLES + 5000));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // main sequence
  initial begin
    int seed;
    cycle            = 0;
    errors           = 0;
    reset_active     = 1'b1;
    reset_garbage    = 1'b0;
    reset_before     = 1'b0;
    model_on         = 1'b0;
    inject_now       = 1'b0;
    link_pattern     = 0;
    zero_cells       = 0;
    reads_checked    = 0;
    rewrites_checked = 0;
    links_checked    = 0;
    writes_done      = 0;
    links_done       = 0;
    frees_done       = 0;
    block_cycles     = 0;
    max_wait         = 0;
    fills            = 0;
    resets_done      = 0;
    p_rd_block       = 1'b0;
    p_alloc_index    = '0;
    p_alloc_count    = 0;
    scan_en          = 1'b0;
    scan_in          = '0;
    cfg_trim_dscp    = 6'h01;
    rst_n            = 1'b0;
    wr0_data         = '0;
    wr1_data         = '0;
    clear_model();
    quiet();
    idle_inputs();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("inject=%s", inject_name)) begin
      inject_name = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("bank unit bench, WB_DEPTH %0d, ALLOC_DEPTH %0d, test %s, clock period %0.3f ns",
             WB_DEPTH, ALLOC_DEPTH, test_name, period_ns);

    reset_bank(4, 1'b0, 1'b0);
    if (inject_name != "") begin
      run_injection();
    end
    if (test_name == "all" || test_name == "random") begin
      run_random();
    end
    if (test_name == "all" || test_name == "exhaust") begin
      run_exhaust();
    end
    if (test_name == "all" || test_name == "links") begin
      run_links();
    end
    if (test_name == "all" || test_name == "starve") begin
      run_starve();
    end
    if (test_name == "all" || test_name == "rewrite") begin
      run_rewrite();
    end
    drain();

    $display("cycles %0d, cells written %0d, links written %0d, frees %0d, fills %0d, resets %0d",
             cycle, writes_done, links_done, frees_done, fills, resets_done);
    $display("reads checked %0d, rewrites %0d, links read %0d", reads_checked, rewrites_checked,
             links_checked);
    $display("rd_block cycles %0d, longest wait %0d cycles", block_cycles, max_wait);
    if (errors == 0 && reads_checked > 0 && writes_done > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
