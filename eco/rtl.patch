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
diff -ru a/rtl/scd_apb.sv b/rtl/scd_apb.sv
--- a/rtl/scd_apb.sv
+++ b/rtl/scd_apb.sv
@@ -57,7 +57,7 @@
   logic       refused;
 
   assign word_address = apb_paddr[11:2];
-  assign mapped = (word_address <= 10'h002) | (word_address[9:5] == 5'b00010) | (word_address[9:2] == 8'b0010_0000);
+  assign mapped = (word_address <= 10'h003) | (word_address[9:5] == 5'b00010) | (word_address[9:2] == 8'b0010_0000);
   assign refused = ~mapped | (apb_pwrite & (word_address == 10'h001)) | core_in_reset;
 
   // Transfer control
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
@@ -141,6 +144,52 @@
       stat_busy <= input_busy | ~(&lane_idle) | ~fifo_empty;
   end
 
+  // Decoded-frame count
+
+  // frame_done is the result unit's stat_done, 1 in the cycle after the edge that follows
+  // the insertion of a beat 7, so the count takes a frame two edges after its insertion.
+  // A write clears the count on the edge at which it takes effect. A frame inserted on
+  // that edge or later is counted after the clear, and one inserted before it is not:
+  // its pulse, still on its way, is dropped on the edge after the write (write_seen) or
+  // overridden by the write itself.
+  logic        framecnt_write;
+  logic        write_seen;
+  logic        count_step;
+  logic [31:0] frame_count;
+  logic [2:0]  byte_full;
+
+  assign framecnt_write = access_pending & access_write & framecnt_select;
+  assign count_step = frame_done & ~write_seen;
+
+  // Count in four bytes. A carry into a byte comes from registered flags that mark each
+  // lower byte at 0xff, so that no carry runs through more than one byte in a cycle.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_seen <= 1'b0;
+      frame_count <= 32'd0;
+      byte_full <= 3'd0;
+    end else begin
+      write_seen <= framecnt_write;
+      if (framecnt_write) begin
+        frame_count <= 32'd0;
+        byte_full <= 3'd0;
+      end else if (count_step) begin
+        frame_count[7:0] <= frame_count[7:0] + 8'd1;
+        byte_full[0] <= frame_count[7:0] == 8'hfe;
+        if (byte_full[0]) begin
+          frame_count[15:8] <= frame_count[15:8] + 8'd1;
+          byte_full[1] <= frame_count[15:8] == 8'hfe;
+        end
+        if (&byte_full[1:0]) begin
+          frame_count[23:16] <= frame_count[23:16] + 8'd1;
+          byte_full[2] <= frame_count[23:16] == 8'hfe;
+        end
+        if (&byte_full[2:0])
+          frame_count[31:24] <= frame_count[31:24] + 8'd1;
+      end
+    end
+  end
+
   // Frozen set and node types
 
   logic              table_clk;
@@ -182,6 +231,8 @@
       read_value = frozen[access_address[4:0]];
     if (node_type_select)
       read_value = node_types[access_address[1:0]];
+    if (framecnt_select)
+      read_value = frame_count;
   end
 
   // The response has no reset. An acknowledge that the bus side has seen
