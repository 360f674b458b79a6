// Unit testbench of the bank partition. It plays the top's part (allocation, write-buffer room,
// rd_block, write tracking) and checks every read, link, allocation and rewrite against its own
// model. +test=NAME picks one phase (default all), and +inject=NAME breaks the protocol on
// purpose, after which the bank's assertions must stop the run.
module dbm_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int WB_DEPTH = 4;

  localparam int NUM_CELLS   = 256;
  localparam int ALLOC_DEPTH = 4;
  localparam int WAIT_LIMIT  = 16;
  localparam int HISTORY     = 16;

  // clock
  logic clk = 1'b0;

  always #0.4165 clk = ~clk;

  // bank pins
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [5:0]   cfg_trim_dscp;
  logic         wr0_en;
  logic [7:0]   wr0_index;
  logic [3:0]   wr0_tag;
  logic [511:0] wr0_data;
  logic         wr1_en;
  logic [7:0]   wr1_index;
  logic [3:0]   wr1_tag;
  logic [511:0] wr1_data;
  logic         wr_done;
  logic         wr_done_port;
  logic [3:0]   wr_done_tag;
  logic [2:0]   wb_free;
  logic         rd_block;
  logic         lk0_en;
  logic [7:0]   lk0_index;
  logic [9:0]   lk0_link;
  logic [3:0]   lk0_tag;
  logic         lk1_en;
  logic [7:0]   lk1_index;
  logic [9:0]   lk1_link;
  logic [3:0]   lk1_tag;
  logic         lk_done;
  logic         lk_done_port;
  logic [3:0]   lk_done_tag;
  logic [31:0]  alloc_index;
  logic [2:0]   alloc_count;
  logic [8:0]   alloc_free;
  logic         rd_en;
  logic         rd_link_en;
  logic [7:0]   rd_index;
  logic         rd_free;
  logic         rd_rewrite;
  logic [9:0]   rd_link;
  logic [511:0] rd_data;

  dbm_bank #(
    .WB_DEPTH (WB_DEPTH)
  ) dut (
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

  // cell and link model
  typedef enum logic [1:0] {CELL_FREE, CELL_BUFFERED, CELL_WRITTEN} cell_state_t;
  typedef enum logic [1:0] {LINK_NONE, LINK_PENDING, LINK_DONE} link_state_t;

  cell_state_t  cell_state [NUM_CELLS];
  logic [511:0] cell_data  [NUM_CELLS];
  bit           cell_ipv4  [NUM_CELLS];
  link_state_t  link_state [NUM_CELLS];
  logic [9:0]   link_value [NUM_CELLS];
  int           free_cells;

  // write and link tags per port
  bit tag_busy          [2][16];
  int tag_index         [2][16];
  int tag_cycle         [2][16];
  bit link_tag_busy     [2][16];
  int link_tag_index    [2][16];

  // expected read results by issue cycle
  bit           expect_read       [HISTORY];
  logic [511:0] expect_data       [HISTORY];
  bit           expect_rewrite    [HISTORY];
  bit           expect_link       [HISTORY];
  logic [9:0]   expect_link_value [HISTORY];
  int           pops_at           [HISTORY];
  int           free_at           [HISTORY];

  // traffic settings
  int write_pct;
  int read_pct;
  int free_pct;
  int link_pct;
  int link_read_pct;
  int link_only_pct;
  int free_only_pct;
  int rewrite_pct;
  int ipv4_pct;
  bit read_always;
  bit hold_cells;
  bit ignore_block;
  bit ignore_room;

  // run state and results
  int           cycle;
  int           errors;
  bit           checking;
  int           max_wait;
  int           block_cycles;
  int           blocked_reads;
  int           reads_checked;
  int           rewrites_checked;
  int           links_checked;
  int           writes_done;
  int           links_done;
  int           frees_done;
  int           refills_seen;
  int           last_total;
  int           last_count;
  int           last_write_index;
  int           last_write_cycle;
  logic [511:0] prepared_cells [$];
  string        test_name;
  string        inject_name;

  // errors
  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ones' complement sum of 16-bit words
  function automatic logic [15:0] ones_sum(input logic [15:0] words [], input int count);
    logic [31:0] total;
    total = 0;
    for (int i = 0; i < count; i++) begin
      total = total + words[i];
    end
    while (total > 32'hFFFF) begin
      total = (total & 32'hFFFF) + (total >> 16);
    end
    return total[15:0];
  endfunction

  // byte access, byte k of a cell is bits 8k+7..8k
  function automatic logic [7:0] get_byte(input logic [511:0] content, input int k);
    return content[8*k +: 8];
  endfunction

  function automatic logic [511:0] set_byte(input logic [511:0] content, input int k,
                                            input logic [7:0] value);
    logic [511:0] result;
    result          = content;
    result[8*k +: 8] = value;
    return result;
  endfunction

  // IPv4 header words, header at byte 14
  function automatic logic [15:0] header_word(input logic [511:0] content, input int n);
    return {get_byte(content, 14 + 2*n), get_byte(content, 15 + 2*n)};
  endfunction

  function automatic logic [511:0] set_header_word(input logic [511:0] content, input int n,
                                                   input logic [15:0] value);
    logic [511:0] result;
    result = set_byte(content, 14 + 2*n, value[15:8]);
    result = set_byte(result, 15 + 2*n, value[7:0]);
    return result;
  endfunction

  // header checksum computed from scratch
  function automatic logic [15:0] header_checksum(input logic [511:0] content);
    logic [15:0] words [];
    words = new[10];
    for (int n = 0; n < 10; n++) begin
      words[n] = header_word(content, n);
    end
    words[5] = 16'h0000;
    return ~ones_sum(words, 10);
  endfunction

  function automatic logic [15:0] header_sum(input logic [511:0] content);
    logic [15:0] words [];
    words = new[10];
    for (int n = 0; n < 10; n++) begin
      words[n] = header_word(content, n);
    end
    return ones_sum(words, 10);
  endfunction

  // random cell, with a valid IPv4 header when asked
  function automatic logic [511:0] random_cell(input bit ipv4, input logic [15:0] length);
    logic [511:0] content;
    for (int i = 0; i < 16; i++) begin
      content[32*i +: 32] = $urandom;
    end
    if (ipv4) begin
      content = set_byte(content, 12, 8'h08);
      content = set_byte(content, 13, 8'h00);
      content = set_byte(content, 14, 8'h45);
      content = set_header_word(content, 1, length);
      content = set_header_word(content, 5, 16'h0000);
      content = set_header_word(content, 5, header_checksum(content));
    end
    return content;
  endfunction

  function automatic logic [15:0] random_length();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0:       return 16'($urandom_range(0, 49));
      1:       return 16'd50;
      2:       return 16'd51;
      3:       return 16'hFFFF;
      4:       return 16'($urandom_range(20, 64));
      default: return 16'($urandom);
    endcase
  endfunction

  // rewrite as the specification states it, with the checksum formed from the new header
  function automatic logic [511:0] rewrite_model(input logic [511:0] content,
                                                 input logic [5:0] dscp);
    logic [511:0] result;
    logic [7:0]   tos;
    logic [15:0]  length;
    result = content;
    tos    = get_byte(content, 15);
    length = header_word(content, 1);
    result = set_byte(result, 15, {dscp, tos[1:0]});
    result = set_header_word(result, 1, (length > 16'd50) ? 16'd50 : length);
    result = set_header_word(result, 5, header_checksum(result));
    return result;
  endfunction

  // corner case: choose the identification field so that the rewritten checksum is 0x0000
  function automatic logic [511:0] zero_checksum_cell(input logic [5:0] dscp);
    logic [511:0] content;
    logic [511:0] rewritten;
    logic [15:0]  words [];
    content   = random_cell(1'b1, 16'($urandom_range(51, 1500)));
    rewritten = rewrite_model(content, dscp);
    words     = new[10];
    for (int n = 0; n < 10; n++) begin
      words[n] = header_word(rewritten, n);
    end
    words[2] = 16'h0000;
    words[5] = 16'h0000;
    content = set_header_word(content, 2, ~ones_sum(words, 10));
    content = set_header_word(content, 5, header_checksum(content));
    return content;
  endfunction

  // cell search, starting at a random index
  localparam int FIND_READ       = 0;
  localparam int FIND_LINK_READ  = 1;
  localparam int FIND_LINK_WRITE = 2;
  localparam int FIND_BUFFERED   = 3;
  localparam int FIND_FREE       = 4;

  function automatic int find_cell(input int kind, input int exclude);
    int start;
    start = $urandom_range(0, NUM_CELLS - 1);
    for (int i = 0; i < NUM_CELLS; i++) begin
      int k;
      bit fits;
      k = (start + i) % NUM_CELLS;
      case (kind)
        FIND_READ:       fits = cell_state[k] == CELL_WRITTEN && link_state[k] != LINK_PENDING;
        FIND_LINK_READ:  fits = cell_state[k] == CELL_WRITTEN && link_state[k] == LINK_DONE;
        FIND_LINK_WRITE: fits = cell_state[k] != CELL_FREE && link_state[k] == LINK_NONE;
        FIND_BUFFERED:   fits = cell_state[k] == CELL_BUFFERED;
        default:         fits = cell_state[k] == CELL_FREE;
      endcase
      if (fits && k != exclude) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int free_tag(input int port, input bit for_link);
    for (int t = 0; t < 16; t++) begin
      if (for_link ? !link_tag_busy[port][t] : !tag_busy[port][t]) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // sampled outputs
  logic         s_wr_done;
  logic         s_wr_done_port;
  logic [3:0]   s_wr_done_tag;
  logic [2:0]   s_wb_free;
  logic         s_rd_block;
  logic         s_lk_done;
  logic         s_lk_done_port;
  logic [3:0]   s_lk_done_tag;
  logic [31:0]  s_alloc_index;
  logic [2:0]   s_alloc_count;
  logic [8:0]   s_alloc_free;
  logic [9:0]   s_rd_link;
  logic [511:0] s_rd_data;

  // One clock cycle. Inputs change at the falling edge, from what the bank showed in the cycle
  // before, as the top's registers would. The bank's outputs, all registered, are then sampled.
  task automatic step();
    @(negedge clk);
    cycle = cycle + 1;
    drive_inputs();
    s_wr_done       = wr_done;
    s_wr_done_port  = wr_done_port;
    s_wr_done_tag   = wr_done_tag;
    s_wb_free       = wb_free;
    s_rd_block      = rd_block;
    s_lk_done       = lk_done;
    s_lk_done_port  = lk_done_port;
    s_lk_done_tag   = lk_done_tag;
    s_alloc_index   = alloc_index;
    s_alloc_count   = alloc_count;
    s_alloc_free    = alloc_free;
    s_rd_link       = rd_link;
    s_rd_data       = rd_data;
    check_outputs();
  endtask

  function automatic int history_at(input int at);
    return ((at % HISTORY) + HISTORY) % HISTORY;
  endfunction

  task automatic check_outputs();
    int slot;

    // no unknown control output after reset (four-state simulators)
    if (checking && $isunknown({s_wr_done, s_wr_done_port, s_wr_done_tag, s_wb_free, s_rd_block, s_lk_done,
                    s_lk_done_port, s_lk_done_tag, s_alloc_index, s_alloc_count, s_alloc_free,
                    s_rd_link})) begin
      fail("unknown value on a control output");
    end

    // write done
    if (s_wr_done) begin
      int port;
      int tag;
      int index;
      int waited;
      port = int'(s_wr_done_port);
      tag  = int'(s_wr_done_tag);
      if (!tag_busy[port][tag]) begin
        fail($sformatf("wr_done for idle tag %0d of port %0d", tag, port));
      end else begin
        index  = tag_index[port][tag];
        waited = cycle - tag_cycle[port][tag] - 2;
        if (waited > max_wait) begin
          max_wait = waited;
        end
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("cell %0d waited %0d cycles in the write buffer", index, waited));
        end
        if (cell_state[index] != CELL_BUFFERED) begin
          fail($sformatf("wr_done for cell %0d that is not buffered", index));
        end
        cell_state[index]   = CELL_WRITTEN;
        tag_busy[port][tag] = 1'b0;
        writes_done         = writes_done + 1;
      end
    end

    // link done
    if (s_lk_done) begin
      int port;
      int tag;
      port = int'(s_lk_done_port);
      tag  = int'(s_lk_done_tag);
      if (!link_tag_busy[port][tag]) begin
        fail($sformatf("lk_done for idle tag %0d of port %0d", tag, port));
      end else begin
        link_state[link_tag_index[port][tag]] = LINK_DONE;
        link_tag_busy[port][tag]              = 1'b0;
        links_done                            = links_done + 1;
      end
    end

    // read data, three cycles after the command
    slot = history_at(cycle - 3);
    if (expect_read[slot] && checking) begin
      if (s_rd_data !== expect_data[slot]) begin
        fail($sformatf("rd_data mismatch\n  got      %h\n  expected %h", s_rd_data,
                       expect_data[slot]));
      end
      if (expect_rewrite[slot] && header_sum(s_rd_data) != 16'hFFFF) begin
        fail($sformatf("rewritten header sums to %h", header_sum(s_rd_data)));
      end
      reads_checked = reads_checked + 1;
    end
    expect_read[slot] = 1'b0;

    // scan chains are stitched after placement
    if (scan_out !== 8'h00) begin
      fail("scan_out is not tied low");
    end

    // link, two cycles after the command
    slot = history_at(cycle - 2);
    if (expect_link[slot] && checking) begin
      if (s_rd_link !== expect_link_value[slot]) begin
        fail($sformatf("rd_link %h, expected %h", s_rd_link, expect_link_value[slot]));
      end
      links_checked = links_checked + 1;
    end
    expect_link[slot] = 1'b0;

    // reserved cycles
    if (s_rd_block) begin
      block_cycles = block_cycles + 1;
    end

    // allocation count and free total follow the bank's own rules exactly
    if (checking) begin
      int expected_total;
      int expected_count;
      int model_total;
      expected_total = last_total + free_at[history_at(cycle - 2)] - pops_at[history_at(cycle - 1)];
      expected_count = last_count - pops_at[history_at(cycle - 1)];
      if (last_count < ALLOC_DEPTH && last_total - last_count > 0) begin
        expected_count = expected_count + 1;
        refills_seen   = refills_seen + 1;
      end
      model_total = free_cells + pops_at[history_at(cycle)] - free_at[history_at(cycle)]
                    - free_at[history_at(cycle - 1)];
      if (int'(s_alloc_free) != expected_total || int'(s_alloc_free) != model_total) begin
        fail($sformatf("alloc_free %0d, expected %0d (model %0d)", s_alloc_free, expected_total,
                       model_total));
      end
      if (int'(s_alloc_count) != expected_count) begin
        fail($sformatf("alloc_count %0d, expected %0d", s_alloc_count, expected_count));
      end
    end
    for (int k = 0; k < int'(s_alloc_count); k++) begin
      int offered;
      offered = int'(s_alloc_index[8*k +: 8]);
      if (checking && k >= pops_at[history_at(cycle)] &&
          cell_state[offered] != CELL_FREE) begin
        fail($sformatf("allocation queue offers cell %0d, which is in use", offered));
      end
      for (int m = 0; m < k; m++) begin
        if (s_alloc_index[8*m +: 8] == s_alloc_index[8*k +: 8]) begin
          fail($sformatf("allocation queue offers cell %0d twice", offered));
        end
      end
    end
    last_total = int'(s_alloc_free);
    last_count = int'(s_alloc_count);
  endtask

  task automatic drive_inputs();
    int room;
    int offered;
    int used;
    int used_before;
    int slot;
    int link_cell [2];

    slot        = history_at(cycle);
    used_before = pops_at[history_at(cycle - 1)];
    room        = int'(s_wb_free) - used_before;
    offered     = int'(s_alloc_count) - used_before;
    if (ignore_room) begin
      room = 2;
    end
    used = 0;

    // writes, bus 0 then bus 1, from the head of the advertised queue
    wr0_en <= 1'b0;
    wr1_en <= 1'b0;
    for (int port = 0; port < 2; port++) begin
      if (rst_n && chance(write_pct) && used < room && used < offered) begin
        int tag;
        int index;
        logic [511:0] content;
        bit ipv4;
        tag = free_tag(port, 1'b0);
        if (tag >= 0) begin
          index = int'(s_alloc_index[8*(used_before + used) +: 8]);
          ipv4  = chance(ipv4_pct);
          if (prepared_cells.size() > 0) begin
            content = prepared_cells.pop_front();
            ipv4 = 1'b1;
          end else begin
            content = random_cell(ipv4, random_length());
          end
          if (cell_state[index] != CELL_FREE) begin
            fail($sformatf("cell %0d allocated while in use", index));
          end
          last_write_index    = index;
          last_write_cycle    = cycle;
          cell_state[index]   = CELL_BUFFERED;
          cell_data[index]    = content;
          cell_ipv4[index]    = ipv4;
          link_state[index]   = LINK_NONE;
          tag_busy[port][tag]  = 1'b1;
          tag_index[port][tag] = index;
          tag_cycle[port][tag] = cycle;
          free_cells = free_cells - 1;
          if (port == 0) begin
            wr0_en    <= 1'b1;
            wr0_index <= 8'(index);
            wr0_tag   <= 4'(tag);
            wr0_data  <= content;
          end else begin
            wr1_en    <= 1'b1;
            wr1_index <= 8'(index);
            wr1_tag   <= 4'(tag);
            wr1_data  <= content;
          end
          used = used + 1;
        end
      end
    end
    pops_at[slot] = used;

    // link writes, both ports, into cells already allocated
    lk0_en <= 1'b0;
    lk1_en <= 1'b0;
    link_cell[0] = -1;
    link_cell[1] = -1;
    for (int port = 0; port < 2; port++) begin
      if (rst_n && chance(link_pct)) begin
        int tag;
        int index;
        logic [9:0] value;
        tag   = free_tag(port, 1'b1);
        index = find_cell(FIND_LINK_WRITE, link_cell[0]);
        if (tag >= 0 && index >= 0) begin
          value = 10'($urandom);
          link_cell[port]           = index;
          link_state[index]         = LINK_PENDING;
          link_value[index]         = value;
          link_tag_busy[port][tag]  = 1'b1;
          link_tag_index[port][tag] = index;
          if (port == 0) begin
            lk0_en    <= 1'b1;
            lk0_index <= 8'(index);
            lk0_link  <= value;
            lk0_tag   <= 4'(tag);
          end else begin
            lk1_en    <= 1'b1;
            lk1_index <= 8'(index);
            lk1_link  <= value;
            lk1_tag   <= 4'(tag);
          end
        end
      end
    end

    // read command, at most one per cycle, never into a reserved cycle
    rd_en      <= 1'b0;
    rd_link_en <= 1'b0;
    rd_free    <= 1'b0;
    rd_rewrite <= 1'b0;
    free_at[slot] = 0;
    if (rst_n && (read_always || chance(read_pct))) begin
      if (s_rd_block && !ignore_block) begin
        blocked_reads = blocked_reads + 1;
      end else begin
        int index;
        index = find_cell(FIND_READ, -1);
        if (index >= 0) begin
          bit with_link;
          bit with_free;
          bit with_rewrite;
          with_link    = link_state[index] == LINK_DONE && chance(link_read_pct);
          with_free    = !hold_cells && chance(free_pct);
          with_rewrite = cell_ipv4[index] && chance(rewrite_pct);
          rd_en      <= 1'b1;
          rd_index   <= 8'(index);
          rd_link_en <= with_link;
          rd_free    <= with_free;
          rd_rewrite <= with_rewrite;
          expect_read[slot]    = 1'b1;
          expect_rewrite[slot] = with_rewrite;
          expect_data[slot] = with_rewrite ? rewrite_model(cell_data[index], cfg_trim_dscp)
                                           : cell_data[index];
          if (with_rewrite) begin
            rewrites_checked = rewrites_checked + 1;
          end
          if (with_link) begin
            expect_link[slot]       = 1'b1;
            expect_link_value[slot] = link_value[index];
          end
          if (with_free) begin
            release_cell(index, slot);
          end
        end
      end
    end else if (rst_n && chance(link_only_pct)) begin
      int index;
      index = find_cell(FIND_LINK_READ, -1);
      if (index >= 0) begin
        bit with_free;
        with_free = !hold_cells && chance(50);
        rd_link_en <= 1'b1;
        rd_index   <= 8'(index);
        rd_free    <= with_free;
        expect_link[slot]       = 1'b1;
        expect_link_value[slot] = link_value[index];
        if (with_free) begin
          release_cell(index, slot);
        end
      end
    end else if (rst_n && !hold_cells && chance(free_only_pct)) begin
      int index;
      index = find_cell(FIND_READ, -1);
      if (index >= 0) begin
        rd_free  <= 1'b1;
        rd_index <= 8'(index);
        release_cell(index, slot);
      end
    end
  endtask

  function automatic void release_cell(input int index, input int slot);
    cell_state[index] = CELL_FREE;
    link_state[index] = LINK_NONE;
    free_at[slot]     = 1;
    free_cells        = free_cells + 1;
    frees_done        = frees_done + 1;
  endfunction

  // traffic settings
  task automatic set_traffic(input int write_percent, input int read_percent,
                             input int free_percent, input int link_percent);
    write_pct     = write_percent;
    read_pct      = read_percent;
    free_pct      = free_percent;
    link_pct      = link_percent;
    link_read_pct = 60;
    link_only_pct = 20;
    free_only_pct = 20;
    rewrite_pct   = 50;
    ipv4_pct      = 30;
    read_always   = 1'b0;
    hold_cells    = 1'b0;
    ignore_block  = 1'b0;
    ignore_room   = 1'b0;
  endtask

  task automatic quiet();
    set_traffic(0, 0, 0, 0);
    link_only_pct = 0;
    free_only_pct = 0;
  endtask

  // reset, with the model cleared; traffic may go on across it
  task automatic reset_bank(input int length, input bit keep_traffic);
    if (!keep_traffic) begin
      quiet();
    end
    rst_n <= 1'b0;
    checking = 1'b0;
    repeat (length) begin
      step();
    end
    if (s_wr_done || s_lk_done || s_rd_block || s_wb_free != 3'(WB_DEPTH) ||
        s_alloc_free != 9'd256 || s_alloc_count != 3'd0) begin
      fail("bank outputs not at their reset values during reset");
    end
    for (int k = 0; k < NUM_CELLS; k++) begin
      cell_state[k] = CELL_FREE;
      link_state[k] = LINK_NONE;
    end
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 16; t++) begin
        tag_busy[p][t]      = 1'b0;
        link_tag_busy[p][t] = 1'b0;
      end
    end
    for (int h = 0; h < HISTORY; h++) begin
      expect_read[h] = 1'b0;
      expect_link[h] = 1'b0;
      pops_at[h]     = 0;
      free_at[h]     = 0;
    end
    free_cells   = NUM_CELLS;
    checking     = 1'b1;
    rst_n <= 1'b1;
    repeat (4) begin
      step();
    end
    if (!keep_traffic && s_alloc_count != 3'(ALLOC_DEPTH)) begin
      fail($sformatf("bank not primed four cycles after reset, alloc_count %0d", s_alloc_count));
    end
  endtask

  // wait until every write and link has landed
  task automatic settle();
    int guard;
    quiet();
    guard = 0;
    while (guard < 200 && (find_cell(FIND_BUFFERED, -1) >= 0 || link_pending())) begin
      step();
      guard = guard + 1;
    end
    repeat (6) begin
      step();
    end
  endtask

  function automatic bit link_pending();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 16; t++) begin
        if (link_tag_busy[p][t]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // phases
  task automatic run_random();
    $display("phase random");
    set_traffic(40, 50, 70, 30);
    repeat (1500) begin
      step();
    end
    set_traffic(90, 40, 80, 50);
    repeat (1500) begin
      step();
    end
    settle();
  endtask

  task automatic run_both_buses();
    $display("phase both_buses");
    set_traffic(100, 30, 90, 60);
    repeat (1500) begin
      step();
    end
    settle();
  endtask

  task automatic run_starve();
    int start_blocks;
    int start_writes;
    $display("phase starve");
    release_all();
    set_traffic(60, 0, 0, 0);
    repeat (30) begin
      step();
    end
    settle();
    start_blocks = block_cycles;
    start_writes = writes_done;
    set_traffic(100, 100, 0, 20);
    read_always = 1'b1;
    hold_cells  = 1'b1;
    if (inject_name == "rd_block") begin
      ignore_block = 1'b1;
    end
    if (inject_name == "wb_overflow") begin
      ignore_room = 1'b1;
    end
    repeat (600) begin
      step();
    end
    $display("  writes under constant reads %0d, rd_block cycles %0d, longest wait %0d",
             writes_done - start_writes, block_cycles - start_blocks, max_wait);
    if (block_cycles == start_blocks) begin
      fail("rd_block never rose under constant reads");
    end
    settle();
    release_all();
  endtask

  task automatic release_all();
    int guard;
    quiet();
    free_only_pct = 100;
    guard = 0;
    while (guard < 400 && free_cells < NUM_CELLS) begin
      step();
      guard = guard + 1;
    end
    quiet();
    repeat (8) begin
      step();
    end
  endtask

  task automatic run_exhaust();
    int guard;
    $display("phase exhaust");
    set_traffic(100, 0, 0, 40);
    link_only_pct = 0;
    free_only_pct = 0;
    guard = 0;
    while (guard < 2000 && (free_cells > 0 || alloc_free != 0)) begin
      step();
      guard = guard + 1;
    end
    settle();
    if (alloc_free != 0 || alloc_count != 0) begin
      fail($sformatf("all cells written, yet alloc_free %0d and alloc_count %0d", alloc_free,
                     alloc_count));
    end
    if (find_cell(FIND_FREE, -1) >= 0) begin
      fail("cells left unallocated after exhaustion");
    end
    set_traffic(0, 40, 100, 0);
    link_only_pct = 50;
    free_only_pct = 100;
    guard = 0;
    while (guard < 2000 && free_cells < NUM_CELLS) begin
      step();
      guard = guard + 1;
    end
    quiet();
    repeat (8) begin
      step();
    end
    if (alloc_free != 9'd256 || alloc_count != 3'(ALLOC_DEPTH)) begin
      fail($sformatf("after freeing all cells, alloc_free %0d and alloc_count %0d", alloc_free,
                     alloc_count));
    end
  endtask

  task automatic run_rewrite();
    logic [5:0] dscp_values [4];
    $display("phase rewrite");
    release_all();
    dscp_values[0] = 6'h01;
    dscp_values[1] = 6'h00;
    dscp_values[2] = 6'h3F;
    dscp_values[3] = 6'($urandom);
    for (int d = 0; d < 4; d++) begin
      quiet();
      repeat (6) begin
        step();
      end
      cfg_trim_dscp <= dscp_values[d];
      step();
      prepared_cells.push_back(zero_checksum_cell(dscp_values[d]));
      prepared_cells.push_back(random_cell(1'b1, 16'd50));
      prepared_cells.push_back(random_cell(1'b1, 16'd51));
      prepared_cells.push_back(random_cell(1'b1, 16'd0));
      prepared_cells.push_back(random_cell(1'b1, 16'hFFFF));
      prepared_cells.push_back(random_cell(1'b1, 16'd1500));
      set_traffic(70, 60, 80, 0);
      ipv4_pct    = 100;
      rewrite_pct = 90;
      repeat (300) begin
        step();
      end
      settle();
    end
    release_all();
  endtask

  task automatic run_reset();
    $display("phase reset");
    set_traffic(90, 50, 70, 50);
    repeat (400) begin
      step();
    end
    reset_bank(2, 1'b0);
    set_traffic(90, 50, 70, 50);
    repeat (400) begin
      step();
    end
    reset_bank(1, 1'b1);
    set_traffic(100, 30, 80, 40);
    repeat (300) begin
      step();
    end
    settle();
  endtask

  task automatic idle_inputs();
    wr0_en     <= 1'b0;
    wr1_en     <= 1'b0;
    lk0_en     <= 1'b0;
    lk1_en     <= 1'b0;
    rd_en      <= 1'b0;
    rd_link_en <= 1'b0;
    rd_free    <= 1'b0;
    rd_rewrite <= 1'b0;
  endtask

  // protocol violations that the bank's assertions must catch
  task automatic run_injection();
    int index;
    $display("injecting %s", inject_name);
    set_traffic(60, 30, 50, 30);
    repeat (200) begin
      step();
    end
    case (inject_name)
      "double_free": begin
        quiet();
        step();
        index = find_cell(FIND_FREE, -1);
        idle_inputs();
        rd_free  <= 1'b1;
        rd_index <= 8'(index);
      end
      "buffer_read": begin
        set_traffic(100, 0, 0, 0);
        step();
        while (last_write_cycle != cycle) begin
          step();
        end
        index = last_write_index;
        @(negedge clk);
        idle_inputs();
        rd_en    <= 1'b1;
        rd_index <= 8'(index);
      end
      "link_overflow": begin
        quiet();
        step();
        for (int n = 0; n < 12; n++) begin
          idle_inputs();
          lk0_en    <= 1'b1;
          lk0_index <= 8'(2 * n);
          lk1_en    <= 1'b1;
          lk1_index <= 8'(2 * n + 1);
          @(negedge clk);
        end
      end
      "pending_link": begin
        quiet();
        step();
        index = find_cell(FIND_READ, -1);
        idle_inputs();
        lk0_en    <= 1'b1;
        lk0_index <= 8'(index);
        @(negedge clk);
        idle_inputs();
        rd_link_en <= 1'b1;
        rd_index   <= 8'(index);
      end
      "wrong_index": begin
        quiet();
        step();
        idle_inputs();
        wr0_en    <= 1'b1;
        wr0_index <= s_alloc_index[15:8];
      end
      "early_write": begin
        reset_bank(2, 1'b0);
        idle_inputs();
        rst_n  <= 1'b0;
        @(negedge clk);
        rst_n     <= 1'b1;
        wr0_en    <= 1'b1;
        wr0_index <= 8'd0;
      end
      default: begin
        run_starve();
      end
    endcase
    @(negedge clk);
    idle_inputs();
    repeat (20) begin
      @(negedge clk);
    end
    $display("BENCH FAIL: injected %s was not detected", inject_name);
    $finish;
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // main sequence
  initial begin
    int seed;
    scan_en       = 1'b0;
    scan_in       = '0;
    cfg_trim_dscp = 6'h01;
    rst_n         = 1'b0;
    wr0_en        = 1'b0;
    wr1_en        = 1'b0;
    wr0_index     = '0;
    wr1_index     = '0;
    wr0_tag       = '0;
    wr1_tag       = '0;
    wr0_data      = '0;
    wr1_data      = '0;
    lk0_en        = 1'b0;
    lk1_en        = 1'b0;
    lk0_index     = '0;
    lk1_index     = '0;
    lk0_link      = '0;
    lk1_link      = '0;
    lk0_tag       = '0;
    lk1_tag       = '0;
    rd_en         = 1'b0;
    rd_link_en    = 1'b0;
    rd_index      = '0;
    rd_free       = 1'b0;
    rd_rewrite    = 1'b0;
    cycle         = 0;
    errors        = 0;
    max_wait      = 0;
    block_cycles  = 0;
    blocked_reads = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("inject=%s", inject_name)) begin
      inject_name = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("bank unit bench, WB_DEPTH %0d, test %s", WB_DEPTH, test_name);

    reset_bank(4, 1'b0);
    if (inject_name != "") begin
      run_injection();
    end
    if (test_name == "all" || test_name == "random") begin
      run_random();
    end
    if (test_name == "all" || test_name == "both_buses") begin
      run_both_buses();
    end
    if (test_name == "all" || test_name == "starve") begin
      run_starve();
    end
    if (test_name == "all" || test_name == "exhaust") begin
      run_exhaust();
    end
    if (test_name == "all" || test_name == "rewrite") begin
      run_rewrite();
    end
    if (test_name == "all" || test_name == "reset") begin
      run_reset();
    end
    settle();

    $display("FIGURE bank_reads_checked %0d", reads_checked);
    $display("FIGURE bank_rewrites_checked %0d", rewrites_checked);
    $display("FIGURE bank_links_checked %0d", links_checked);
    $display("FIGURE bank_writes %0d", writes_done);
    $display("FIGURE bank_frees %0d", frees_done);
    $display("FIGURE bank_longest_wait %0d", max_wait);
    $display("FIGURE bank_block_cycles %0d", block_cycles);
    $display("FIGURE bank_refills %0d", refills_seen);
    if (errors == 0 && reads_checked > 0 && rewrites_checked > 0 && links_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
