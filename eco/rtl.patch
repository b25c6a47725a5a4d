diff -ru a/rtl/baalbek_scd.sv b/rtl/baalbek_scd.sv
--- a/rtl/baalbek_scd.sv
+++ b/rtl/baalbek_scd.sv
@@ -168,6 +168,7 @@
     .response_data   (response_data),
     .response_error  (response_error),
     .frame_error     (frame_error),
+    .frame_done      (stat_done),
     .loader_idle     (loader_idle),
     .input_busy      (input_busy),
     .fifo_empty      (fifo_empty),
diff -ru a/rtl/scd_config.sv b/rtl/scd_config.sv
--- a/rtl/scd_config.sv
+++ b/rtl/scd_config.sv
@@ -16,6 +16,7 @@
   output logic                   response_error,
 
   input  logic                   frame_error,
+  input  logic                   frame_done,
   input  logic                   loader_idle,
   input  logic                   input_busy,
   input  logic                   fifo_empty,
@@ -87,6 +88,7 @@
   logic ctrl_select;
   logic status_select;
   logic errcnt_select;
+  logic framecnt_select;
   logic frozen_select;
   logic node_type_select;
   logic table_select;
@@ -98,10 +100,11 @@
   assign ctrl_select = access_address == 10'h000;
   assign status_select = access_address == 10'h001;
   assign errcnt_select = access_address == 10'h002;
+  assign framecnt_select = access_address == 10'h003;
   assign frozen_select = access_address[9:5] == 5'b00010;
   assign node_type_select = access_address[9:2] == 8'b0010_0000;
   assign table_select = frozen_select | node_type_select;
-  assign mapped = ctrl_select | status_select | errcnt_select | table_select;
+  assign mapped = ctrl_select | status_select | errcnt_select | framecnt_select | table_select;
 
   assign drained = ~enable & (&lane_idle) & loader_idle & fifo_empty;
   assign refused = access_write & table_select & ~drained;
@@ -141,6 +144,32 @@
       stat_busy <= input_busy | ~(&lane_idle) | ~fifo_empty;
   end
 
+  // Decoded-frame count. frame_done is the result unit's stat_done, which is 1 in the
+  // cycle after the edge that follows the insertion of a beat 7, so the count takes a
+  // frame two edges after its insertion. A write clears the count on the edge at which it
+  // takes effect; a frame inserted on that edge or later is counted after the clear, and
+  // one inserted before it, whose pulse is still on its way, is not: the pulse that
+  // arrives on the edge after a write (write_seen) is dropped, and one that arrives with
+  // the write is overridden by it.
+  logic        framecnt_write;
+  logic        write_seen;
+  logic [31:0] frame_count;
+
+  assign framecnt_write = access_pending & access_write & framecnt_select;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_seen <= 1'b0;
+      frame_count <= 32'd0;
+    end else begin
+      write_seen <= framecnt_write;
+      if (framecnt_write)
+        frame_count <= 32'd0;
+      else if (frame_done & ~write_seen)
+        frame_count <= frame_count + 32'd1;
+    end
+  end
+
   // Frozen set and node types
 
   logic              table_clk;
@@ -182,6 +211,8 @@
       read_value = frozen[access_address[4:0]];
     if (node_type_select)
       read_value = node_types[access_address[1:0]];
+    if (framecnt_select)
+      read_value = frame_count;
   end
 
   // The response has no reset. An acknowledge that the bus side has seen
