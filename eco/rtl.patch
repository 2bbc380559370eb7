--- a/rtl/dtc.sv
+++ b/rtl/dtc.sv
@@ -67,6 +67,7 @@
   logic [9:0]       cfg_onu_id;
   logic [16*14-1:0] cfg_alloc_id;
   logic [15:0]      cfg_alloc_valid;
+  logic [1:0]       cfg_key_valid;
   logic [1:0]       sync_state;
   logic [31:0]      sfc_local;
 
@@ -93,6 +94,7 @@
   logic [2:0] ev_frag_drop;
   logic       ev_packet;
   logic       ev_joined;
+  logic [2:0] ev_key_drop;
 
   // section stream
   logic         sec_valid;
@@ -323,7 +325,9 @@
     .bm_cmd_ack          (bm_cmd_ack),
     .bm_rdata            (bm_rdata),
     .bm_clear_busy       (bm_clear_busy),
-    .ev_filtered         (ev_filtered)
+    .cfg_key_valid       (cfg_key_valid),
+    .ev_filtered         (ev_filtered),
+    .ev_key_drop         (ev_key_drop)
   );
 
   // descriptors, ring and fragment store
@@ -484,6 +488,7 @@
     .cfg_onu_id         (cfg_onu_id),
     .cfg_alloc_id       (cfg_alloc_id),
     .cfg_alloc_valid    (cfg_alloc_valid),
+    .cfg_key_valid      (cfg_key_valid),
     .sync_state         (sync_state),
     .sfc_local          (sfc_local),
     .bm_clear_busy      (bm_clear_busy),
@@ -519,7 +524,8 @@
     .ev_drop_cut        (ev_drop_cut),
     .ev_frag_drop       (ev_frag_drop),
     .ev_packet          (ev_packet),
-    .ev_joined          (ev_joined)
+    .ev_joined          (ev_joined),
+    .ev_key_drop        (ev_key_drop)
   );
 
 endmodule
--- a/rtl/dtc_port_filter.sv
+++ b/rtl/dtc_port_filter.sv
@@ -49,7 +49,10 @@
   output logic [255:0] bm_rdata,
   output logic         bm_clear_busy,
 
-  output logic [2:0]   ev_filtered
+  input  logic [1:0]   cfg_key_valid,
+
+  output logic [2:0]   ev_filtered,
+  output logic [2:0]   ev_key_drop
 );
 
   localparam int STAGES = 4;
@@ -121,7 +124,13 @@
     end
   end
 
-  assign {pf_valid, pf_sof, pf_frame_processed, pf_frame_first, pf_loss, pf_lost, pf_lane_valid} = control[STAGES];
+  // a key drop with LF = 0 leaves a tail in the next FS frame, so it is passed
+  // on as a loss in its word, which sets the continuation flag for that frame
+  logic delineation_lost;
+  logic key_lost;
+
+  assign {pf_valid, pf_sof, pf_frame_processed, pf_frame_first, pf_loss, delineation_lost, pf_lane_valid} = control[STAGES];
+  assign pf_lost = delineation_lost | key_lost;
   assign {pf_data, pf_sfc} = word[STAGES];
 
   for (genvar k = 0; k < 4; k++) begin : g_lane_out
@@ -235,28 +244,42 @@
     assign group[k] = group_value;
   end
 
-  // bit select
+  // bit select and key check
   // idle frames and frames with PLI 0 are neither kept nor counted
   logic [3:0] keep;
   logic [3:0] filtered;
+  logic [3:0] key_drop;
+  logic [3:0] key_drop_tail;
 
   for (genvar k = 0; k < 4; k++) begin : g_select
     logic [15:0] port;
+    logic [1:0]  key;
     logic        carries_data;
+    logic        port_keep;
+    logic        key_pass;
 
     assign port = lane[3][k][36:21];
+    assign key = lane[3][k][38:37];
     assign carries_data = ~(&port) & (lane[3][k][52:39] != 14'd0);
-    assign keep[k] = looked_up_late[k] & group[k][port[3:0]] & carries_data;
-    assign filtered[k] = control[3][k] & ~keep[k] & carries_data;
+    assign port_keep = looked_up_late[k] & group[k][port[3:0]] & carries_data;
+    assign key_pass = ~(key == 2'd1 & ~cfg_key_valid[0]) & ~(key == 2'd2 & ~cfg_key_valid[1]);
+    assign keep[k] = port_keep & key_pass;
+    assign filtered[k] = control[3][k] & ~port_keep & carries_data;
+    assign key_drop[k] = port_keep & ~key_pass;
+    assign key_drop_tail[k] = key_drop[k] & ~lane[3][k][20];
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       pf_lane_keep <= '0;
       ev_filtered <= '0;
+      ev_key_drop <= '0;
+      key_lost <= 1'b0;
     end else begin
       pf_lane_keep <= keep;
       ev_filtered <= 3'(filtered[0]) + 3'(filtered[1]) + 3'(filtered[2]) + 3'(filtered[3]);
+      ev_key_drop <= 3'(key_drop[0]) + 3'(key_drop[1]) + 3'(key_drop[2]) + 3'(key_drop[3]);
+      key_lost <= |key_drop_tail;
     end
   end
 
--- a/rtl/dtc_regs.sv
+++ b/rtl/dtc_regs.sv
@@ -21,6 +21,7 @@
   output logic [9:0]       cfg_onu_id,
   output logic [16*14-1:0] cfg_alloc_id,
   output logic [15:0]      cfg_alloc_valid,
+  output logic [1:0]       cfg_key_valid,
   input  logic [1:0]       sync_state,
   input  logic [31:0]      sfc_local,
 
@@ -59,11 +60,12 @@
   input  logic [2:0]       ev_drop_cut,
   input  logic [2:0]       ev_frag_drop,
   input  logic             ev_packet,
-  input  logic             ev_joined
+  input  logic             ev_joined,
+  input  logic [2:0]       ev_key_drop
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h0D7C0001;
-  localparam int COUNTERS = 21;
+  localparam logic [31:0] BLOCK_ID = 32'h0D7C0002;
+  localparam int COUNTERS = 22;
 
   // apb side
   logic        request;
@@ -128,6 +130,7 @@
   logic                 sel_ploam_data;
   logic                 sel_bitmap_data;
   logic                 sel_bitmap_cmd;
+  logic                 sel_key_valid;
   logic                 sel_counter;
   logic [3:0]           alloc_index;
   logic [2:0]           bitmap_index;
@@ -150,6 +153,7 @@
   assign sel_ploam_data = access_addr == 12'h084;
   assign sel_bitmap_data = aligned & (access_addr[11:5] == 7'h05);
   assign sel_bitmap_cmd = access_addr == 12'h0C0;
+  assign sel_key_valid = access_addr == 12'h0C4;
   assign sel_counter = aligned & (access_addr[11:7] == 5'h02) & (counter_index < 5'(COUNTERS));
 
   logic mapped;
@@ -158,7 +162,8 @@
   logic ploam_read;
 
   assign mapped = sel_id | sel_ctrl | sel_onu_id | sel_status | sel_irq_status | sel_irq_enable | sel_sfc
-                | sel_alloc | sel_ploam_count | sel_ploam_data | sel_bitmap_data | sel_bitmap_cmd | sel_counter;
+                | sel_alloc | sel_ploam_count | sel_ploam_data | sel_bitmap_data | sel_bitmap_cmd | sel_key_valid
+                | sel_counter;
   assign read_only = sel_id | sel_status | sel_sfc | sel_ploam_count | sel_ploam_data;
   assign access_error = ~mapped | (access_write & read_only);
   assign ploam_read = sel_ploam_data & ~access_write;
@@ -360,6 +365,7 @@
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       cfg_enable <= 1'b1;
+      cfg_key_valid <= 2'b11;
       irq_status <= '0;
       irq_enable <= '0;
       core_irq <= 1'b0;
@@ -367,6 +373,9 @@
       if (write_enable & sel_ctrl) begin
         cfg_enable <= access_wdata[0];
       end
+      if (write_enable & sel_key_valid) begin
+        cfg_key_valid <= access_wdata[2:1];
+      end
       if (write_enable & sel_irq_enable) begin
         irq_enable <= access_wdata[5:0];
       end
@@ -401,6 +410,7 @@
   assign event_source[18] = ev_frag_drop;
   assign event_source[19] = {2'b0, ev_packet};
   assign event_source[20] = {2'b0, ev_joined};
+  assign event_source[21] = ev_key_drop;
 
   // the events come from all over the block, so they are registered beside
   // the counters and counted one cycle later
@@ -465,6 +475,9 @@
     if (sel_bitmap_cmd) begin
       read_data = {24'b0, bm_cmd_row};
     end
+    if (sel_key_valid) begin
+      read_data = {29'b0, cfg_key_valid, 1'b0};
+    end
     if (sel_counter) begin
       read_data = counter_value[counter_index];
     end
