Testbenches: ID of revision 2 and counters cleared by a write in the top and register benches, and the top bench's clear run

--- a/tb/dbm_tb.sv
+++ b/tb/dbm_tb.sv
@@ -51,6 +51,7 @@
   logic rst_n;
   logic hresetn;
   real  period_ns;
+  int   clk_period_ps;
   real  sample_delay;
 
   // design ports
@@ -235,6 +236,13 @@
   int          trims_seen;
   tb_packet    rogue_packets[$];
 
+  // cells of the clear run at planned pin cycles, a port mask each
+  bit [1:0]    plan_drop[int];
+  bit [1:0]    plan_rogue[int];
+  bit [1:0]    drop_stream;
+  tb_packet    drop_packets[$];
+  int          drop_planned[$];
+
   // latency and throughput
   int          latency_checked;
   int          latency_max;
@@ -257,6 +265,7 @@
     end
     period_ps    = int'(period_ns * 1000.0);
     high_ps      = period_ps / 2;
+    clk_period_ps = period_ps;
     sample_delay = period_ns / 8.0;
     clk = 1'b0;
     forever begin
@@ -1097,6 +1106,8 @@
     xoff_new_cycle();
     generate_traffic(0);
     generate_traffic(1);
+    clear_feed(0);
+    clear_feed(1);
 
     data = ig0_data;
     meta = ig0_meta;
@@ -1662,7 +1673,7 @@
 
   task automatic expect_reset_values(string what);
     logic [31:0] value;
-    reg_expect(REG_ID, 32'h44424d01, what);
+    reg_expect(REG_ID, 32'h44424d02, what);
     reg_read(REG_STATUS, value);
     if (value[31:1] != '0) begin
       fail($sformatf("%s: STATUS reads 0x%08h", what, value));
@@ -1704,7 +1715,8 @@
     logic [11:0] rw_address[8];
     logic [31:0] rw_mask[8];
     logic [31:0] rw_default[8];
-    logic [11:0] ro_address[8];
+    logic [11:0] ro_address[5];
+    logic [11:0] counter_address[3];
     logic [11:0] unmapped[24];
     int          response;
     int          waits;
@@ -1716,8 +1728,8 @@
     rw_mask    = '{32'h000000ff, 32'h000007ff, 32'h000007ff, 32'h000007ff, 32'h000007ff, 32'h000007ff,
                    32'h00003f71, 32'h0000ffff};
     rw_default = '{32'h0000000f, 32'd384, 32'd384, 32'd128, 32'd40, 32'd24, 32'h00000171, 32'd1000};
-    ro_address = '{REG_ID, REG_STATUS, REG_LOSSLESS_OCC, REG_LOSSY_OCC, REG_SHARED_OCC, REG_DROP_COUNT,
-                   REG_NOCREDIT_COUNT, REG_TRIM_COUNT};
+    ro_address = '{REG_ID, REG_STATUS, REG_LOSSLESS_OCC, REG_LOSSY_OCC, REG_SHARED_OCC};
+    counter_address = '{REG_DROP_COUNT, REG_NOCREDIT_COUNT, REG_TRIM_COUNT};
     // every address bit set on its own, and registers seen through each high bit
     unmapped   = '{12'h008, 12'h00c, 12'h028, 12'h02c, 12'h038, 12'h03c, 12'h04c, 12'h05c, 12'h060, 12'h080,
                    12'h100, 12'h200, 12'h400, 12'h800, 12'hffc, 12'h0fc, 12'h0b0, 12'h094, 12'h158, 12'h134,
@@ -1752,11 +1764,15 @@
     end
     expect_reset_values("restored after distinct values");
 
-    // writes to read-only registers are refused and change nothing
-    for (int index = 0; index < 8; index++) begin
+    // writes to read-only registers are refused and change nothing, and a write clears a counter
+    for (int index = 0; index < 5; index++) begin
       expect_error(1'b1, ro_address[index], 3'd2, "read-only");
     end
-    expect_reset_values("after writes to read-only registers");
+    foreach (counter_address[index]) begin
+      reg_write(counter_address[index], 32'hffffffff);
+      reg_expect(counter_address[index], 32'd0, "counter after a write");
+    end
+    expect_reset_values("after writes to read-only registers and counters");
 
     // refused accesses
     foreach (unmapped[index]) begin
@@ -3389,7 +3405,7 @@
   endtask
 
   task automatic expect_reset_values_after_core_reset(string what);
-    reg_expect(REG_ID, 32'h44424d01, what);
+    reg_expect(REG_ID, 32'h44424d02, what);
     reg_expect(REG_LOSSLESS_MASK, 32'h0000000f, what);
     reg_expect(REG_LOSSLESS_LIMIT, 32'd384, what);
     reg_expect(REG_SHARED_LIMIT, 32'd128, what);
@@ -3479,6 +3495,474 @@
     account("fabric reset in mid-traffic");
   endtask
 
+  // counter clears
+
+  localparam int DROP_CLASS = 5;
+
+  // Cells at planned pin cycles: a lossy one-cell packet in every cycle of a stream or in a
+  // planned cycle, and cells without a credit.
+  function automatic void clear_feed(int port);
+    tb_packet pkt;
+    if (plan_rogue.exists(cyc) && plan_rogue[cyc][port]) begin
+      if (mac[port].credits > 0) begin
+        fail($sformatf("ingress %0d holds a credit in cycle %0d, planned for a cell without one", port, cyc));
+      end
+      mac[port].rogue_request = 1'b1;
+    end
+    if (drop_stream[port] || (plan_drop.exists(cyc) && plan_drop[cyc][port])) begin
+      pkt = new_packet(port, port, DROP_CLASS, 1'b0, 64, 1'b1);
+      queue_packet(pkt);
+      drop_packets.push_back(pkt);
+      drop_planned.push_back(cyc);
+    end
+  endfunction
+
+  // Every planned cell went in its own cycle. Returns the cells of pin cycles from first on.
+  function automatic int planned_drops(int first, string what);
+    int total;
+    total = 0;
+    foreach (drop_packets[index]) begin
+      if (drop_packets[index].sop_cycle != drop_planned[index]) begin
+        fail($sformatf("%s: the cell planned for cycle %0d went in cycle %0d", what, drop_planned[index],
+                       drop_packets[index].sop_cycle));
+      end
+      if (drop_planned[index] >= first) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
+  // Dropped packets are counted in account() once they have settled, so a clear writes off
+  // those of the pin cycles before the first one that it keeps.
+  function automatic void drops_cleared(int keep_from);
+    foreach (all_packets[index]) begin
+      tb_packet pkt;
+      pkt = all_packets[index];
+      if (!pkt.void_packet && !pkt.lossless && !pkt.rogue && pkt.state == PKT_SENT && pkt.sop_cycle < keep_from) begin
+        pkt.void_packet = 1'b1;
+      end
+    end
+    drops_expected = 0;
+  endfunction
+
+  // Time since the last falling edge of clk, in ps. $realtime goes through a variable, because
+  // inside an expression the sign-off simulator rounds it to whole ns.
+  function automatic int clk_phase();
+    real now;
+    now = $realtime;
+    return int'(longint'(now * 1000.0) % longint'(clk_period_ps));
+  endfunction
+
+  // hclk cycles until hclk has the same phase against clk again (119 at the nominal clocks)
+  function automatic int phase_repeat();
+    int hclk_period_ps;
+    int rest;
+    hclk_period_ps = int'(2000.0 * hclk_half);
+    for (int count = 1; count <= 400; count++) begin
+      rest = (count * hclk_period_ps) % clk_period_ps;
+      if (rest <= 2 || rest >= clk_period_ps - 2) begin
+        return count;
+      end
+    end
+    fail("hclk never comes back to the same phase against clk within 400 cycles");
+    return 400;
+  endfunction
+
+  // The next falling edge of hclk that is 150 ps or more from a falling edge of clk, where the
+  // bench counts its cycles.
+  task automatic wait_clean_phase();
+    int guard;
+    guard = 0;
+    do begin
+      @(negedge hclk);
+      guard++;
+    end while ((clk_phase() < 150 || clk_phase() > clk_period_ps - 150) && guard < 100);
+  endtask
+
+  task automatic wait_phase(int phase, string what);
+    for (int guard = 0; guard < 400; guard++) begin
+      @(negedge hclk);
+      if (clk_phase() >= phase - 2 && clk_phase() <= phase + 2) begin
+        return;
+      end
+    end
+    fail($sformatf("%s: no falling edge of hclk %0d ps after one of clk in 400 cycles", what, phase));
+  endtask
+
+  // A read and a write that start at the same phase of hclk against clk reach the registers
+  // after the same number of clk cycles, since both take the same crossing. So we read
+  // DROP_COUNT while port 0 drops a cell in every cycle: the read sees the drops of the pin
+  // cycles before the one lead cycles after its start, and a clear started at the same phase
+  // keeps the drops from lead cycles after its start on. DROP_COUNT holds drops_expected before
+  // the stream.
+  task automatic find_landing(output int phase, output int lead);
+    int          response;
+    int          waits;
+    logic [31:0] value;
+    int          start;
+    int          seen;
+    drop_packets.delete();
+    drop_planned.delete();
+    drop_stream[0] = 1'b1;
+    wait_cycles(20);
+    wait_clean_phase();
+    phase = clk_phase();
+    start = cyc;
+    ahb_transfer(1'b0, REG_DROP_COUNT, 3'd2, 32'd0, response, value, waits);
+    wait_cycles(4);
+    drop_stream[0] = 1'b0;
+    wait_cycles(10);
+    seen = int'(value) - drops_expected;
+    lead = 0;
+    if (response != AHB_OKAY) begin
+      fail($sformatf("read of DROP_COUNT in a stream of drops answered %0d", response));
+    end else if (seen < 1 || seen >= drop_packets.size()
+                 || drop_packets[seen].sop_cycle != drop_packets[seen - 1].sop_cycle + 1) begin
+      fail($sformatf("DROP_COUNT saw %0d drops of a stream of %0d", seen, drop_packets.size()));
+    end else begin
+      lead = drop_packets[seen].sop_cycle - start;
+    end
+    void'(planned_drops(0, "stream of drops"));
+    $display("clear: an access started %0d ps after a falling edge of clk sees the pin cycles before the %0dth after its start",
+             phase, lead);
+  endtask
+
+  task automatic counters_expect(string what);
+    reg_expect(REG_DROP_COUNT, drops_expected, {what, ": DROP_COUNT"});
+    reg_expect(REG_NOCREDIT_COUNT, nocredit_expected, {what, ": NOCREDIT_COUNT"});
+    reg_expect(REG_TRIM_COUNT, trims_seen, {what, ": TRIM_COUNT"});
+  endtask
+
+  // a clear with nothing counted around it, which leaves the other counters as they were
+  task automatic clear_counter(logic [11:0] address, logic [31:0] value);
+    reg_write(address, value);
+    case (address)
+      REG_DROP_COUNT:     drops_expected    = 0;
+      REG_NOCREDIT_COUNT: nocredit_expected = 0;
+      default:            trims_seen        = 0;
+    endcase
+    counters_expect($sformatf("after a clear of 0x%03h", address));
+  endtask
+
+  // packets from both ingress ports in queue 1 of egress 0, paused with timeout 0
+  task automatic clear_run_trims(int count);
+    tb_packet pkt;
+    trim_run = 1'b1;
+    reg_write(REG_TRIM_TIMEOUT, 32'd0);
+    sched[0].classes = 8'h80;
+    for (int index = 0; index < count; index++) begin
+      pkt = new_packet(index % 2, 0, 1, 1'b1, 64 + 100 * index, 1'b1);
+      queue_packet(pkt);
+    end
+    wait_sent(200);
+    pause_set(0, 1, 1'b1);
+    wait_cycles(20);
+    wait_status(1, 1'b0, 400);
+    pause_set(0, 1, 1'b0);
+    drain(600, 1'b1);
+    sched[0].classes = 8'hff;
+    trim_run = 1'b0;
+    account($sformatf("%0d trims", count));
+  endtask
+
+  // lossy packets of one to four cells, all dropped while LOSSY_LIMIT and SHARED_LIMIT are 0
+  task automatic clear_run_drops(int count);
+    tb_packet pkt;
+    for (int index = 0; index < count; index++) begin
+      pkt = new_packet(index % 2, index % 2, DROP_CLASS, 1'b0, 64 * (1 + index % 4), 1'b1);
+      queue_packet(pkt);
+    end
+    wait_sent(200);
+    drain(200, 1'b1);
+    account($sformatf("%0d drops", count));
+  endtask
+
+  // A clear written during a core reset gets ERROR and clears nothing, so the cells without a
+  // credit in the first cycles after the reset all count.
+  task automatic clear_in_core_reset();
+    int          response;
+    logic [31:0] rdata;
+    int          waits;
+    logic [11:0] address[3];
+    address = '{REG_DROP_COUNT, REG_NOCREDIT_COUNT, REG_TRIM_COUNT};
+    core_reset_request = 1'b1;
+    wait_cycles(12);
+    foreach (address[index]) begin
+      @(negedge hclk);
+      ahb_transfer(1'b1, address[index], 3'd2, 32'd0, response, rdata, waits);
+      if (response != AHB_ERROR) begin
+        fail($sformatf("clear of 0x%03h during a core reset answered %0d, expected ERROR", address[index], response));
+      end
+    end
+    wait_cycles(20);
+    @(posedge clk);
+    core_reset_request = 1'b0;
+    wait_cycles(1);
+    plan_rogue[core_rise_cycle + RESET_SYNC + 1] = 2'b11;
+    plan_rogue[core_rise_cycle + RESET_SYNC + 2] = 2'b01;
+    wait_until_credits(MAX_CREDITS);
+    plan_rogue.delete();
+    if (nocredit_expected != 3) begin
+      fail($sformatf("%0d of 3 cells planned without a credit after a core reset had none", nocredit_expected));
+    end
+    counters_expect("clears during a core reset");
+  endtask
+
+  // A clear that lands in the pin cycle of one or two drops keeps them, and clears the drops of
+  // the two cycles before.
+  task automatic clear_meets_drops(int phase, int lead, logic [1:0] ports);
+    int          response;
+    logic [31:0] rdata;
+    int          waits;
+    int          keep;
+    int          kept;
+    string       what;
+    what = $sformatf("clear in the cycle of drops on ports %b", ports);
+    drop_packets.delete();
+    drop_planned.delete();
+    wait_phase(phase, what);
+    keep = cyc + lead;
+    plan_drop[keep - 2] = 2'b11;
+    plan_drop[keep - 1] = 2'b01;
+    plan_drop[keep]     = ports;
+    ahb_transfer(1'b1, REG_DROP_COUNT, 3'd2, 32'h00000003, response, rdata, waits);
+    if (response != AHB_OKAY) begin
+      fail($sformatf("%s: answered %0d", what, response));
+    end
+    wait_cycles(10);
+    plan_drop.delete();
+    kept = planned_drops(keep, what);
+    if (kept != $countones(ports)) begin
+      fail($sformatf("%s: %0d drops in the cycle of the clear", what, kept));
+    end
+    drops_cleared(keep);
+    drain(200, 1'b1);
+    account(what);
+  endtask
+
+  // The AHB slave leaves a fabric reset four hclk edges after hresetn rises. A clear in its
+  // first cycle out of reset, started at the phase found before, gets OKAY and keeps the drops
+  // from lead cycles after its start on. Port 0 drops a cell in every cycle through the reset.
+  task automatic clear_after_fabric_reset(int phase, int lead);
+    int          response;
+    logic [31:0] rdata;
+    int          waits;
+    int          keep;
+    drop_packets.delete();
+    drop_planned.delete();
+    drop_stream[0] = 1'b1;
+    wait_phase(phase, "clear after a fabric reset");
+    repeat (phase_repeat() - 10) @(negedge hclk);
+    hresetn           = 1'b0;
+    fabric_in_reset   = 1'b1;
+    hreset_fall_cycle = hcyc;
+    ahb_idle();
+    repeat (6) @(negedge hclk);
+    fabric_in_reset = 1'b0;
+    hresetn         = 1'b1;
+    repeat (4) @(negedge hclk);
+    if (clk_phase() < phase - 2 || clk_phase() > phase + 2) begin
+      fail($sformatf("clear after a fabric reset starts %0d ps after clk's edge, planned at %0d", clk_phase(), phase));
+    end
+    drop_stream[0] = 1'b0;
+    keep = cyc + lead;
+    plan_drop[keep - 1] = 2'b10;
+    plan_drop[keep]     = 2'b11;
+    ahb_transfer(1'b1, REG_DROP_COUNT, 3'd2, 32'h00000000, response, rdata, waits);
+    if (response != AHB_OKAY || waits == 0) begin
+      fail($sformatf("clear in the first cycle after a fabric reset answered %0d after %0d wait states, expected OKAY",
+                     response, waits));
+    end
+    wait_cycles(10);
+    plan_drop.delete();
+    if (planned_drops(keep, "clear after a fabric reset") != 2) begin
+      fail("clear after a fabric reset: other than 2 drops in the cycle of the clear");
+    end
+    drops_cleared(keep);
+    drain(200, 1'b1);
+    account("clear in the first cycle after a fabric reset");
+  endtask
+
+  // A clear of NOCREDIT_COUNT in the first hclk cycle after rst_n rises, started at the phase
+  // found before, with cells without a credit on both ports around the cycle that it keeps from.
+  // With OKAY it keeps the cells from lead cycles after its start on, with ERROR all of them.
+  // These cells are counted at the same depth of the ingress pipeline as the drops.
+  task automatic clear_after_core_reset(int phase, int lead);
+    int          response;
+    logic [31:0] rdata;
+    int          waits;
+    int          keep;
+    core_reset_request = 1'b1;
+    wait_cycles(30);
+    wait_phase((phase - int'(2000.0 * hclk_half) % clk_period_ps + clk_period_ps) % clk_period_ps,
+               "release of a core reset");
+    core_reset_request = 1'b0;
+    @(negedge hclk);
+    if (clk_phase() < phase - 2 || clk_phase() > phase + 2) begin
+      fail($sformatf("clear after a core reset starts %0d ps after clk's edge, planned at %0d", clk_phase(), phase));
+    end
+    keep = cyc + lead;
+    if (!rst_n || keep - 2 <= core_rise_cycle + RESET_SYNC) begin
+      fail($sformatf("clear after a core reset would keep from cycle %0d, rst_n rose in %0d", keep, core_rise_cycle));
+    end
+    plan_rogue[keep - 2] = 2'b11;
+    plan_rogue[keep - 1] = 2'b01;
+    plan_rogue[keep]     = 2'b11;
+    plan_rogue[keep + 1] = 2'b01;
+    ahb_transfer(1'b1, REG_NOCREDIT_COUNT, 3'd2, 32'h0000ffff, response, rdata, waits);
+    wait_until_credits(MAX_CREDITS);
+    plan_rogue.delete();
+    $display("clear: rst_n rose in cycle %0d, a clear started in cycle %0d answered %0d (0 OKAY, 1 ERROR)",
+             core_rise_cycle, keep - lead, response);
+    if (nocredit_expected != 6) begin
+      fail($sformatf("%0d of 6 cells planned without a credit after a core reset had none", nocredit_expected));
+    end
+    if (response == AHB_OKAY) begin
+      nocredit_expected = 3;
+    end else if (response != AHB_ERROR) begin
+      fail($sformatf("clear in the first cycle after a core reset answered %0d", response));
+    end
+    counters_expect("clear in the first cycle after a core reset");
+  endtask
+
+  // clk cycles in a phase repeat (360 at the nominal clocks)
+  function automatic int repeat_cycles();
+    return phase_repeat() * int'(2000.0 * hclk_half) / clk_period_ps;
+  endfunction
+
+  // The trim unit trims a paused queue of one-cell packets at a steady rate while nothing else
+  // asks for it, so a read a phase repeat before a clear and one a phase repeat after it see
+  // windows that hold as many trims. The trims between the first read and the clear follow from
+  // the count after the stream and the trims that left egress, and a trim lost in the cycle of
+  // the clear shows as a difference of two. The pause starts shift cycles later in each call, so
+  // that over as many calls as there are cycles between trims one trim meets the clear.
+  task automatic clear_meets_trims(int phase, int shift, output int window);
+    tb_packet    pkt;
+    int          response;
+    int          waits;
+    logic [31:0] before_clear;
+    logic [31:0] after_clear;
+    logic [31:0] rdata;
+    int          trims_before;
+    string       what;
+    what = $sformatf("clear among trims, pause shifted by %0d cycles", shift);
+    trim_run = 1'b1;
+    reg_write(REG_TRIM_TIMEOUT, 32'd0);
+    sched[0].mode = SCHED_IDLE;
+    for (int index = 0; index < 180; index++) begin
+      pkt = new_packet(index % 2, 0, 1, 1'b1, 64, 1'b1);
+      queue_packet(pkt);
+    end
+    wait_sent(1000);
+    trims_before = trims_seen;
+
+    // 60 cycles of trims before the first read, then read, clear and read again
+    wait_phase(phase, what);
+    wait_cycles(repeat_cycles() - 60 + shift);
+    pause_set(0, 1, 1'b1);
+    wait_phase(phase, what);
+    ahb_transfer(1'b0, REG_TRIM_COUNT, 3'd2, 32'd0, response, before_clear, waits);
+    wait_phase(phase, what);
+    ahb_transfer(1'b1, REG_TRIM_COUNT, 3'd2, 32'd0, response, rdata, waits);
+    if (response != AHB_OKAY) begin
+      fail($sformatf("%s: clear answered %0d", what, response));
+    end
+    wait_phase(phase, what);
+    ahb_transfer(1'b0, REG_TRIM_COUNT, 3'd2, 32'd0, response, after_clear, waits);
+    if (sch_qstat_nonempty[1] != 1'b1) begin
+      fail($sformatf("%s: the paused queue ran empty before the last read", what));
+    end
+    pause_set(0, 1, 1'b0);
+
+    // the trimmed packets leave on requests one after another
+    sched[0].mode = SCHED_DIRECTED;
+    for (int index = 0; index < 200; index++) begin
+      sched[0].directed.push_back((index < 180) ? 7 : 1);
+    end
+    wait_answered(2000);
+    drain(400, 1'b1);
+    trim_run = 1'b0;
+    reg_read(REG_TRIM_COUNT, rdata);
+    window = (trims_seen - trims_before) - (int'(before_clear) - trims_before) - int'(rdata);
+    if (window != int'(after_clear) || window <= 0) begin
+      fail($sformatf("%s: %0d trims between the first read and the clear, %0d from the clear to the second read",
+                     what, window, after_clear));
+    end
+    trims_seen = int'(rdata);
+    account(what);
+  endtask
+
+  task automatic run_clear();
+    int phase;
+    int lead;
+    int window;
+
+    reg_expect(REG_ID, 32'h44424d02, "ID of revision 2");
+    for (int port = 0; port < 2; port++) begin
+      sched[port].mode    = SCHED_EAGER;
+      sched[port].classes = 8'hff;
+    end
+
+    // every counter holds a count
+    clear_in_core_reset();
+    clear_run_trims(3);
+
+    // clears among trims, one of them in the cycle of a trim
+    wait_clean_phase();
+    phase = clk_phase();
+    clear_meets_trims(phase, 0, window);
+    if (window <= 0 || repeat_cycles() % window != 0) begin
+      fail($sformatf("%0d trims in %0d cycles, not a steady rate", window, repeat_cycles()));
+    end else begin
+      for (int shift = 1; shift < repeat_cycles() / window; shift++) begin
+        clear_meets_trims(phase, shift, window);
+      end
+    end
+
+    // drops, every lossy packet being dropped from here on
+    reg_write(REG_SHARED_LIMIT, 32'd0);
+    reg_write(REG_LOSSY_LIMIT, 32'd0);
+    clear_run_drops(4);
+
+    // each counter cleared on its own, then counting again
+    clear_counter(REG_NOCREDIT_COUNT, 32'h00000001);
+    clear_counter(REG_TRIM_COUNT, 32'hffffffff);
+    clear_counter(REG_DROP_COUNT, 32'h5a5a5a5a);
+    clear_run_drops(3);
+    clear_run_trims(2);
+
+    // clears in the cycle of one and of two drops
+    find_landing(phase, lead);
+    drain(200, 1'b1);
+    account("stream of drops");
+    clear_meets_drops(phase, lead, 2'b01);
+    clear_meets_drops(phase, lead, 2'b10);
+    clear_meets_drops(phase, lead, 2'b11);
+
+    // a fabric reset alone keeps the counts, drops during it among them
+    drop_packets.delete();
+    drop_planned.delete();
+    drop_stream = 2'b11;
+    wait_cycles(10);
+    fabric_reset_pulse(8);
+    wait_cycles(10);
+    drop_stream = 2'b00;
+    wait_cycles(10);
+    void'(planned_drops(0, "drops through a fabric reset"));
+    drain(200, 1'b1);
+    account("drops through a fabric reset");
+    clear_after_fabric_reset(phase, lead);
+
+    // NOCREDIT_COUNT counting again after a clear in the first cycle after a core reset
+    clear_after_core_reset(phase, lead);
+    traffic_on();
+    wait_cycles(300);
+    drain(2000, 1'b1);
+    account("traffic after the clears");
+    reg_expect(REG_ID, 32'h44424d02, "ID of revision 2");
+  endtask
+
   task automatic main();
     logic [31:0] value;
     start_up();
@@ -3494,6 +3978,7 @@
       "core_reset":   run_core_reset();
       "fabric_reset": run_fabric_reset();
       "regs":     run_regs();
+      "clear":    run_clear();
       default: begin
         fail($sformatf("unknown run %s", test_name));
       end
@@ -3564,6 +4049,7 @@
     xoff_check       = 1'b0;
     xoff_check_since = 0;
     trim_run         = 1'b0;
+    drop_stream      = '0;
     status_before    = '0;
     adm              = new();
     for (int port = 0; port < 2; port++) begin
--- a/tb/unit/dbm_regs_tb.sv
+++ b/tb/unit/dbm_regs_tb.sv
@@ -118,7 +118,7 @@
     repeat (4) @(posedge hclk);
 
     // reset values and ids
-    expect_read(12'h000, 32'h4442_4D01, 1'b0);
+    expect_read(12'h000, 32'h4442_4D02, 1'b0);
     expect_read(12'h014, 32'd384, 1'b0);
     expect_read(12'h030, 32'h0000_0171, 1'b0);
     expect_read(12'h040, 32'd5, 1'b0);
@@ -156,6 +156,15 @@
     ev_drop = 2'b00;
     expect_read(12'h050, 32'd2, 1'b0);
 
+    // a write clears the counter, which then counts again
+    expect_write(12'h050, 32'h1234_5678, 1'b0);
+    expect_read(12'h050, 32'd0, 1'b0);
+    @(posedge clk);
+    ev_drop = 2'b01;
+    @(posedge clk);
+    ev_drop = 2'b00;
+    expect_read(12'h050, 32'd1, 1'b0);
+
     // fabric reset alone: configuration untouched
     expect_write(12'h024, 32'd11, 1'b0);
     ahb_rst_n  = 1'b0;
