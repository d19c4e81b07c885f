diff --git a/rtl/berea_bf.sv b/rtl/berea_bf.sv
index 94bc73b..6225f3a 100644
--- a/rtl/berea_bf.sv
+++ b/rtl/berea_bf.sv
@@ -56,6 +56,7 @@ module berea_bf #(
   logic release_half;
   logic frame_error;
   logic bin_error;
+  logic saturated;
 
   logic [3:0] snapshot_write;
   logic [8:0] snapshot_write_address;
@@ -278,7 +279,8 @@ module berea_bf #(
     .beam_data(beam_data),
     .beam_index(beam_index),
     .beam_bin(beam_bin),
-    .frame_done(frame_done)
+    .frame_done(frame_done),
+    .saturated(saturated)
   );
 
   // register ring
@@ -304,7 +306,8 @@ module berea_bf #(
     .core_busy(core_busy),
     .event_frame_done(frame_done),
     .event_frame_error(frame_error),
-    .event_bin_error(bin_error)
+    .event_bin_error(bin_error),
+    .event_saturated(saturated)
   );
 
   // scan chains are stitched in the layout
diff --git a/rtl/output_stage.sv b/rtl/output_stage.sv
index ab4007b..74039ee 100644
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -21,7 +21,8 @@ module output_stage #(
   output logic [31:0] beam_data,
   output logic [5:0] beam_index,
   output logic [5:0] beam_bin,
-  output logic frame_done
+  output logic frame_done,
+  output logic saturated
 );
 
   localparam [4:0] DEPTH = 5'd16;
@@ -56,6 +57,10 @@ module output_stage #(
     end
   endfunction
 
+  function automatic logic clips(input logic signed [25:0] value);
+    return value > 26'sd32767 || value < -26'sd32768;
+  endfunction
+
   // merge in lane order
   // north always drains its lanes before the south chain starts to shift
   always_ff @(posedge clk) begin
@@ -103,6 +108,15 @@ module output_stage #(
     end
   end
 
+  // one cycle for each result stored with I or Q saturated
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= rounded_valid && (clips(scaled_i) || clips(scaled_q));
+    end
+  end
+
   // fifo pointers and credits
   assign fifo_empty = write_pointer == read_pointer;
   assign pop = !fifo_empty && (!beam_valid || beam_ready);
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index af01383..5abe1ec 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -21,7 +21,8 @@ module ring_node #(
     input core_busy,
     input event_frame_done,
     input event_frame_error,
-    input event_bin_error
+    input event_bin_error,
+    input event_saturated
 );
 
     localparam ENTRY_BITS = 3 + WORD_BITS + 32;
@@ -191,7 +192,7 @@ module ring_node #(
     // registers
     logic enable;
     logic [3:0] shift;
-    logic [2:0] error;
+    logic [3:0] error;
     logic [15:0] frame_count;
     logic [2:0] weight_lane;
     logic [WORD_BITS-1:0] weight_word;
@@ -211,13 +212,14 @@ module ring_node #(
     wire weight_accepted = write_weight_data && core_quiet && weight_lane <= LAST_LANE && staged_count != 3'd4;
     wire write_refused = (write_shift && !shift_accepted) || (write_weight_data && !weight_accepted);
 
-    logic [2:0] events_held;
+    logic [3:0] events_held;
     logic event_stale;
     wire event_arrived = ring_settled && event_request_synced && !event_acknowledge;
     wire event_counted = event_arrived && !event_stale;
 
-    wire [2:0] error_set = {event_counted && events_held[2], event_counted && events_held[1], write_refused};
-    wire [2:0] error_clear = write_error ? written_word[2:0] : 3'd0;
+    wire [3:0] error_set = {event_counted && events_held[3], event_counted && events_held[2], event_counted && events_held[1],
+        write_refused};
+    wire [3:0] error_clear = write_error ? written_word[3:0] : 4'd0;
 
     always_comb begin
         case (register_address)
@@ -225,7 +227,7 @@ module ring_node #(
             ADDRESS_CONTROL: read_value = {31'd0, enable};
             ADDRESS_SHIFT: read_value = {28'd0, shift};
             ADDRESS_STATUS: read_value = {29'd0, weight_pending, core_in_reset, busy};
-            ADDRESS_ERROR: read_value = {29'd0, error};
+            ADDRESS_ERROR: read_value = {28'd0, error};
             ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
             ADDRESS_WEIGHT_ADDRESS: read_value = 32'({weight_lane, weight_word});
             default: read_value = 32'd0;
@@ -236,7 +238,7 @@ module ring_node #(
         if (!ring_reset_n) begin
             enable <= 1'b0;
             shift <= 4'd0;
-            error <= 3'd0;
+            error <= 4'd0;
             frame_count <= 16'd0;
             weight_lane <= 3'd0;
             weight_word <= '0;
@@ -380,13 +382,13 @@ module ring_node #(
     assign weight_write_data = write_entry[31:0];
 
     // core event handover, core side
-    logic [2:0] events_pending;
-    wire [2:0] events_new = {event_bin_error, event_frame_error, event_frame_done};
-    wire event_start = core_settled && !event_request && !event_acknowledge_synced && events_pending != 3'd0;
+    logic [3:0] events_pending;
+    wire [3:0] events_new = {event_saturated, event_bin_error, event_frame_error, event_frame_done};
+    wire event_start = core_settled && !event_request && !event_acknowledge_synced && events_pending != 4'd0;
 
     always_ff @(posedge clk) begin
         if (!core_sync_reset_n) begin
-            events_pending <= 3'd0;
+            events_pending <= 4'd0;
             event_request <= 1'b0;
         end else begin
             if (event_start) begin
