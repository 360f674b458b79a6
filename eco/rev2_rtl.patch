Register file: DROP_COUNT, NOCREDIT_COUNT and TRIM_COUNT clear on a write, and ID reads revision 2

--- a/rtl/dbm_reg_file.sv
+++ b/rtl/dbm_reg_file.sv
@@ -1,6 +1,7 @@
 // Core-domain registers and the core half of the AHB crossing. The crossing half is reset by the
 // fabric reset, so it keeps answering while the core is in reset: every request then gets an error
-// acknowledge and no register changes. Configuration and counters are reset by the core reset.
+// acknowledge and no register changes. Configuration and counters are reset by the core reset, and
+// a write to a counter clears it.
 module dbm_reg_file
   import dbm_pkg::*;
 (
@@ -57,7 +58,7 @@
   localparam logic [9:0] ADDR_NOCREDIT_COUNT = 10'h015;
   localparam logic [9:0] ADDR_TRIM_COUNT     = 10'h016;
 
-  localparam logic [31:0] ID_VALUE = 32'h4442_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4442_4D02;
 
   logic        req_sync;
   logic        armed;
@@ -69,6 +70,9 @@
   logic [31:0] drop_count;
   logic [31:0] nocredit_count;
   logic [31:0] trim_count;
+  logic        drop_clear;
+  logic        nocredit_clear;
+  logic        trim_clear;
 
   dbm_sync u_req_sync (
     .clk (clk),
@@ -144,12 +148,15 @@
         read_value[POOL_BITS-1:0] = shared_occ;
       end
       ADDR_DROP_COUNT: begin
+        writable   = 1'b1;
         read_value = drop_count;
       end
       ADDR_NOCREDIT_COUNT: begin
+        writable   = 1'b1;
         read_value = nocredit_count;
       end
       ADDR_TRIM_COUNT: begin
+        writable   = 1'b1;
         read_value = trim_count;
       end
       default: begin
@@ -225,15 +232,32 @@
   end
 
   // event counters
+  assign drop_clear     = do_write & (req_addr == ADDR_DROP_COUNT);
+  assign nocredit_clear = do_write & (req_addr == ADDR_NOCREDIT_COUNT);
+  assign trim_clear     = do_write & (req_addr == ADDR_TRIM_COUNT);
+
+  // A clear keeps the events of its own cycle, so that none is lost.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       drop_count     <= '0;
       nocredit_count <= '0;
       trim_count     <= '0;
     end else begin
-      drop_count     <= drop_count + 32'(ev_drop[0]) + 32'(ev_drop[1]);
-      nocredit_count <= nocredit_count + 32'(ev_nocredit[0]) + 32'(ev_nocredit[1]);
-      trim_count     <= trim_count + 32'(ev_trim);
+      if (drop_clear) begin
+        drop_count <= 32'(ev_drop[0]) + 32'(ev_drop[1]);
+      end else begin
+        drop_count <= drop_count + 32'(ev_drop[0]) + 32'(ev_drop[1]);
+      end
+      if (nocredit_clear) begin
+        nocredit_count <= 32'(ev_nocredit[0]) + 32'(ev_nocredit[1]);
+      end else begin
+        nocredit_count <= nocredit_count + 32'(ev_nocredit[0]) + 32'(ev_nocredit[1]);
+      end
+      if (trim_clear) begin
+        trim_count <= 32'(ev_trim);
+      end else begin
+        trim_count <= trim_count + 32'(ev_trim);
+      end
     end
   end
 
