// Testbench packets, reference models and error reporting
package dbm_tb_pkg;

  import dbm_pkg::*;

  // error reporting
  int unsigned error_count;
  int          error_cycle;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", error_cycle, message);
  endfunction

  // packet states
  localparam int PKT_WAITING   = 0;
  localparam int PKT_SENDING   = 1;
  localparam int PKT_SENT      = 2;
  localparam int PKT_LEAVING   = 3;
  localparam int PKT_DELIVERED = 4;

  // admission outcomes the exact model allows
  localparam int ADMIT_UNKNOWN = 0;
  localparam int ADMIT_YES     = 1;
  localparam int ADMIT_NO      = 2;
  localparam int ADMIT_EITHER  = 3;

  // byte access into a cell
  function automatic logic [7:0] cell_byte(logic [511:0] value_cell, int index);
    return value_cell[8*index +: 8];
  endfunction

  function automatic logic [511:0] set_byte(logic [511:0] value_cell, int index, logic [7:0] value);
    logic [511:0] result;
    result = value_cell;
    result[8*index +: 8] = value;
    return result;
  endfunction

  // IPv4 header checksum over bytes 14 to 33, computed from scratch
  function automatic logic [15:0] ipv4_checksum(logic [511:0] value_cell);
    int unsigned sum;
    sum = 0;
    for (int word = 0; word < 10; word++) begin
      if (word != 5) begin
        sum += {cell_byte(value_cell, 14 + 2*word), cell_byte(value_cell, 15 + 2*word)};
      end
    end
    while (sum > 32'hffff) begin
      sum = (sum & 32'hffff) + (sum >> 16);
    end
    return ~sum[15:0];
  endfunction

  // ones' complement sum with end-around carry
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // Cell 0 of a trimmed IPv4 packet as it must leave the bank. The checksum follows the update
  // rule HC' = ~(~HC + ~m + m') for the TOS word and the total length word, so a header whose
  // checksum was not valid to begin with is still predicted exactly.
  function automatic logic [511:0] trimmed_cell(logic [511:0] value_cell, bit ipv4, logic [5:0] dscp);
    logic [511:0] result;
    logic [15:0]  old_word;
    logic [15:0]  new_word;
    logic [15:0]  old_length;
    logic [15:0]  new_length;
    logic [15:0]  sum;
    result = value_cell;
    if (ipv4) begin
      old_word   = {cell_byte(value_cell, 14), cell_byte(value_cell, 15)};
      new_word   = {cell_byte(value_cell, 14), dscp, value_cell[8*15 +: 2]};
      old_length = {cell_byte(value_cell, 16), cell_byte(value_cell, 17)};
      new_length = (old_length > 16'd50) ? 16'd50 : old_length;
      sum = ~{cell_byte(value_cell, 24), cell_byte(value_cell, 25)};
      sum = ones_add(sum, ~old_word);
      sum = ones_add(sum, new_word);
      sum = ones_add(sum, ~old_length);
      sum = ones_add(sum, new_length);
      sum = ~sum;
      result = set_byte(result, 15, new_word[7:0]);
      result = set_byte(result, 16, new_length[15:8]);
      result = set_byte(result, 17, new_length[7:0]);
      result = set_byte(result, 24, sum[15:8]);
      result = set_byte(result, 25, sum[7:0]);
    end
    return result;
  endfunction

  // reservation of a lossy packet at its first cell
  function automatic int reservation(int pkt_len);
    int cells;
    if (pkt_len == 0) begin
      return 144;
    end
    cells = (pkt_len + 63) / 64;
    if (cells < 1) begin
      cells = 1;
    end
    return cells;
  endfunction

  class tb_packet;
    int unsigned  id;
    int           in_port;
    int           dst;
    int           cls;
    bit           ipv4;
    bit           lossless;
    int           length;
    int           pkt_len;
    int           count;
    int           last_bytes;
    logic [12:0]  arrival;
    logic [511:0] cells[];
    int           flow;
    int           flow_seq;

    // ingress progress
    int           state;
    int           cells_sent;
    int           sop_cycle;
    int           eop_cycle;
    bit           rogue;
    bit           rogue_definite;
    bit           rogue_in_reset;
    bit           void_packet;

    // admission
    bit           must_admit;
    int           exact;
    int           reserve;
    int           consumed;

    // egress
    bit           trimmed;
    int           cells_out;
    int           first_out_cycle;
    bit           trim_possible;

    function new();
      state           = PKT_WAITING;
      sop_cycle       = -1;
      eop_cycle       = -1;
      first_out_cycle = -1;
    endfunction

    // Byte k of the packet is byte k%64 of cell k/64. Bytes 56 to 63 of every cell carry the
    // packet id and cell number, so a misplaced cell is named in the error message.
    function void build(int unsigned packet_id, int port, int destination, int class_id,
                        bit is_ipv4, int bytes, bit length_known, int timestamp);
      logic [511:0] value_cell;
      logic [15:0]  checksum;
      id       = packet_id;
      in_port  = port;
      dst      = destination;
      cls      = class_id;
      length   = bytes;
      ipv4     = is_ipv4 && (bytes >= 64);
      count    = (bytes + 63) / 64;
      last_bytes = bytes % 64;
      pkt_len  = length_known ? bytes : 0;
      arrival  = timestamp[12:0];
      flow     = port * 16 + destination * 8 + class_id;
      cells    = new[count];
      for (int index = 0; index < count; index++) begin
        for (int word = 0; word < 16; word++) begin
          value_cell[32*word +: 32] = $urandom;
        end
        value_cell = set_byte(value_cell, 56, 8'ha5);
        value_cell = set_byte(value_cell, 57, 8'(port));
        value_cell = set_byte(value_cell, 58, 8'(index >> 8));
        value_cell = set_byte(value_cell, 59, 8'(index));
        value_cell = set_byte(value_cell, 60, packet_id[31:24]);
        value_cell = set_byte(value_cell, 61, packet_id[23:16]);
        value_cell = set_byte(value_cell, 62, packet_id[15:8]);
        value_cell = set_byte(value_cell, 63, packet_id[7:0]);
        cells[index] = value_cell;
      end

      // Ethernet and IPv4 headers
      value_cell = cells[0];
      if (ipv4) begin
        value_cell = set_byte(value_cell, 12, 8'h08);
        value_cell = set_byte(value_cell, 13, 8'h00);
        value_cell = set_byte(value_cell, 14, 8'h45);
        value_cell = set_byte(value_cell, 16, 8'((bytes - 14) >> 8));
        value_cell = set_byte(value_cell, 17, 8'(bytes - 14));
        value_cell = set_byte(value_cell, 20, 8'h40);
        value_cell = set_byte(value_cell, 21, 8'h00);
        value_cell = set_byte(value_cell, 23, 8'd17);
        value_cell = set_byte(value_cell, 24, 8'h00);
        value_cell = set_byte(value_cell, 25, 8'h00);
        checksum = ipv4_checksum(value_cell);
        value_cell = set_byte(value_cell, 24, checksum[15:8]);
        value_cell = set_byte(value_cell, 25, checksum[7:0]);
      end else begin
        value_cell = set_byte(value_cell, 12, 8'h88);
        value_cell = set_byte(value_cell, 13, 8'hb5);
      end
      cells[0] = value_cell;
    endfunction

    // Random TOS, total length and checksum in an IPv4 header. The block checks none of them,
    // and the rewrite must still follow its rule. A checksum of 0xFFFF is avoided because its
    // complement is the one zero whose sum keeps the other representation.
    function void scramble_header();
      logic [511:0] value_cell;
      logic [15:0]  total_length;
      logic [15:0]  checksum;
      if (!ipv4) begin
        return;
      end
      value_cell = cells[0];
      total_length = ($urandom % 5 == 0) ? 16'($urandom % 51) : 16'($urandom);
      checksum = 16'($urandom % 16'hffff);
      value_cell = set_byte(value_cell, 15, 8'($urandom));
      value_cell = set_byte(value_cell, 16, total_length[15:8]);
      value_cell = set_byte(value_cell, 17, total_length[7:0]);
      value_cell = set_byte(value_cell, 24, checksum[15:8]);
      value_cell = set_byte(value_cell, 25, checksum[7:0]);
      cells[0] = value_cell;
    endfunction

    // ingress metadata of cell index
    function logic [63:0] meta(int index);
      ig_meta_t value;
      value            = '0;
      value.reserved   = 24'($urandom);
      value.arrival    = arrival;
      value.pkt_len    = 14'(pkt_len);
      value.last_bytes = (index == count - 1) ? 6'(last_bytes) : 6'($urandom);
      value.ipv4       = ipv4;
      value.cls        = 3'(cls);
      value.dst        = dst[0];
      // the block reads these from the first cell alone, so later cells carry other values
      if (index != 0) begin
        value.arrival = 13'($urandom);
        value.pkt_len = 14'($urandom);
        value.ipv4    = 1'($urandom);
        value.cls     = 3'($urandom);
        value.dst     = 1'($urandom);
      end
      value.eop        = (index == count - 1);
      value.sop        = (index == 0);
      return value;
    endfunction

    function string name();
      return $sformatf("packet %0d (port %0d to %0d class %0d, %0d cells)", id, in_port, dst, cls, count);
    endfunction
  endclass

  // Pool occupancy as the admission rule defines it, fed with every cell in pin order. It is
  // exact while no cell leaves, because charges then depend only on the order of arrival.
  class tb_admission;
    int lossless_limit;
    int lossy_limit;
    int shared_limit;
    int lossless_occ;
    int lossy_occ;
    int cycle_release;
    bit valid;

    function new();
      lossless_limit = 384;
      lossy_limit    = 384;
      shared_limit   = 128;
      clear();
    endfunction

    function void clear();
      lossless_occ  = 0;
      lossy_occ     = 0;
      cycle_release = 0;
      valid         = 1;
    endfunction

    function int shared_occ(int lossless, int lossy);
      int total;
      total = 0;
      if (lossless > lossless_limit) begin
        total += lossless - lossless_limit;
      end
      if (lossy > lossy_limit) begin
        total += lossy - lossy_limit;
      end
      return total;
    endfunction

    function void new_cycle();
      cycle_release = 0;
    endfunction

    // An unused reservation released at an end of packet reaches the next cycle's check for
    // certain. Whether port 1's check in the same cycle sees port 0's release is left open,
    // so both values are tried and ADMIT_EITHER is returned where they disagree.
    function int decide(int reserve);
      bit seen;
      bit unseen;
      seen   = shared_occ(lossless_occ, lossy_occ + reserve) <= shared_limit;
      unseen = shared_occ(lossless_occ, lossy_occ + cycle_release + reserve) <= shared_limit;
      if (seen && unseen) begin
        return ADMIT_YES;
      end
      if (!seen && !unseen) begin
        return ADMIT_NO;
      end
      return ADMIT_EITHER;
    endfunction

    // one cell at the ingress pins, port 0 before port 1
    function void arrive(tb_packet pkt, int index);
      if (pkt.lossless) begin
        lossless_occ++;
        return;
      end
      if (index == 0) begin
        pkt.reserve  = reservation(pkt.pkt_len);
        pkt.consumed = 0;
        if (!valid) begin
          pkt.exact = ADMIT_UNKNOWN;
        end else begin
          pkt.exact = decide(pkt.reserve);
        end
        if (pkt.exact == ADMIT_EITHER) begin
          valid = 0;
        end
        if (pkt.exact == ADMIT_YES) begin
          lossy_occ += pkt.reserve;
        end
      end
      if (pkt.exact != ADMIT_YES) begin
        return;
      end
      pkt.consumed++;
      if (pkt.consumed > pkt.reserve) begin
        lossy_occ++;
      end
      if (index == pkt.count - 1 && pkt.consumed < pkt.reserve) begin
        lossy_occ     -= pkt.reserve - pkt.consumed;
        cycle_release += pkt.reserve - pkt.consumed;
      end
    endfunction
  endclass

  // ingress MAC of one port, with its credit counter
  class tb_mac;
    int       port;
    tb_packet fifo[$];
    int       credits;
    bit       paced;
    int       pace_sum;
    int       available;
    bit       honor_xoff;
    int       xoff_age[8];
    bit       freeze;
    int       hold_until;
    bit       rogue_request;
    bit       rogue_in_reset;
    int       credit_pulses;

    function new(int number);
      port = number;
      reset();
    endfunction

    function void reset();
      credits   = 0;
      pace_sum  = 0;
      available = 0;
      for (int cls = 0; cls < 8; cls++) begin
        xoff_age[cls] = 0;
      end
    endfunction
  endclass

  // one accepted dequeue request
  localparam int REQ_OPEN   = 0;
  localparam int REQ_PACKET = 1;
  localparam int REQ_EMPTY  = 2;

  class tb_request;
    int qid;
    int cycle;
    bit quiet;
    int state;
    int first_cell = -1;
  endclass

  // Egress scheduler of one port. Packets answer the requests of a port in request order.
  // An empty answer in cycle c answers the newest request that transferred in cycle c-3 or
  // earlier, because ready stays low from a transfer until its pop.
  localparam int SCHED_IDLE     = 0;
  localparam int SCHED_EAGER    = 1;
  localparam int SCHED_PACED    = 2;
  localparam int SCHED_DIRECTED = 3;

  class tb_sched;
    int        port;
    int        mode;
    bit [7:0]  classes;
    int        round_robin;
    int        max_outstanding;
    int        pace_sum;
    int        tokens;
    bit        request_valid;
    int        request_qid;
    int        directed[$];
    tb_request records[$];
    int        outstanding[8];
    int        guard[8];
    int        transfers;
    int        empties;
    bit        in_reset_request;

    function new(int number);
      port            = number;
      mode            = SCHED_IDLE;
      classes         = 8'hff;
      max_outstanding = 6;
      clear();
    endfunction

    function void clear();
      records.delete();
      directed.delete();
      request_valid = 1'b0;
      tokens        = 0;
      pace_sum      = 0;
      for (int cls = 0; cls < 8; cls++) begin
        outstanding[cls] = 0;
        guard[cls]       = 0;
      end
    endfunction

    function int open_count();
      int total;
      total = 0;
      foreach (records[index]) begin
        if (records[index].state == REQ_OPEN) begin
          total++;
        end
      end
      return total;
    endfunction

    function void retire();
      while (records.size() > 0 && records[0].state != REQ_OPEN) begin
        void'(records.pop_front());
      end
    endfunction

    // the oldest open request, which the next packet must answer
    function tb_request match_packet(int qid, output bit wrong_queue);
      tb_request record;
      wrong_queue = 1'b0;
      record      = null;
      foreach (records[index]) begin
        if (record == null && records[index].state == REQ_OPEN) begin
          record = records[index];
        end
      end
      if (record == null) begin
        return null;
      end
      if (record.qid != qid) begin
        wrong_queue = 1'b1;
      end
      record.state = REQ_PACKET;
      outstanding[record.qid]--;
      retire();
      return record;
    endfunction

    // the newest request transferred in cycle - 3 or earlier, which must still be open
    function tb_request take_empty(int cycle);
      tb_request record;
      record = null;
      foreach (records[index]) begin
        if (records[index].cycle <= cycle - 3) begin
          record = records[index];
        end
      end
      if (record == null || record.state != REQ_OPEN) begin
        return null;
      end
      record.state = REQ_EMPTY;
      outstanding[record.qid]--;
      empties++;
      retire();
      return record;
    endfunction

    // after a drain every request must have had its answer
    function void settle();
      foreach (records[index]) begin
        if (records[index].state == REQ_OPEN) begin
          fail($sformatf("egress %0d: request for queue %0d at cycle %0d never answered", port,
                         records[index].qid, records[index].cycle));
        end
      end
      records.delete();
      for (int cls = 0; cls < 8; cls++) begin
        outstanding[cls] = 0;
      end
    endfunction
  endclass

endpackage
