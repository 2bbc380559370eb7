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
@@ -266,6 +268,7 @@
   logic [3:0]   pf_lane_opt_nz;
   logic [71:0]  pf_lane_ifc;
   logic [3:0]   pf_lane_keep;
+  logic [3:0]   pf_lane_key_drop;
 
   // bitmap access
   logic         bm_cmd_req;
@@ -316,6 +319,7 @@
     .pf_lane_opt_nz      (pf_lane_opt_nz),
     .pf_lane_ifc         (pf_lane_ifc),
     .pf_lane_keep        (pf_lane_keep),
+    .pf_lane_key_drop    (pf_lane_key_drop),
     .bm_cmd_req          (bm_cmd_req),
     .bm_cmd_write        (bm_cmd_write),
     .bm_cmd_row          (bm_cmd_row),
@@ -323,7 +327,9 @@
     .bm_cmd_ack          (bm_cmd_ack),
     .bm_rdata            (bm_rdata),
     .bm_clear_busy       (bm_clear_busy),
-    .ev_filtered         (ev_filtered)
+    .cfg_key_valid       (cfg_key_valid),
+    .ev_filtered         (ev_filtered),
+    .ev_key_drop         (ev_key_drop)
   );
 
   // descriptors, ring and fragment store
@@ -382,6 +388,7 @@
     .pf_lane_opt_nz     (pf_lane_opt_nz),
     .pf_lane_ifc        (pf_lane_ifc),
     .pf_lane_keep       (pf_lane_keep),
+    .pf_lane_key_drop   (pf_lane_key_drop),
     .desc_valid         (desc_valid),
     .desc_ready         (desc_ready),
     .desc_kind          (desc_kind),
@@ -484,6 +491,7 @@
     .cfg_onu_id         (cfg_onu_id),
     .cfg_alloc_id       (cfg_alloc_id),
     .cfg_alloc_valid    (cfg_alloc_valid),
+    .cfg_key_valid      (cfg_key_valid),
     .sync_state         (sync_state),
     .sfc_local          (sfc_local),
     .bm_clear_busy      (bm_clear_busy),
@@ -519,7 +527,8 @@
     .ev_drop_cut        (ev_drop_cut),
     .ev_frag_drop       (ev_frag_drop),
     .ev_packet          (ev_packet),
-    .ev_joined          (ev_joined)
+    .ev_joined          (ev_joined),
+    .ev_key_drop        (ev_key_drop)
   );
 
 endmodule
--- a/rtl/dtc_context_table.sv
+++ b/rtl/dtc_context_table.sv
@@ -11,6 +11,7 @@
   input  logic                   sweep_frame,
   input  logic                   sweep_all,
   input  logic [3:0]             lane_valid,
+  input  logic [3:0]             lane_key_drop,
   input  logic [3:0]             lane_lf,
   input  logic [3:0]             lane_long,
   input  logic [63:0]            lane_port,
@@ -349,6 +350,7 @@
   logic [3:0]          a_want;
   logic [3:0]          a_drop;
   logic [3:0]          a_no_context;
+  logic [3:0]          a_key_drop;
   logic                a_sweep_all;
   logic [19:0]         a_ctx;
 
@@ -362,6 +364,7 @@
       a_want       <= '0;
       a_drop       <= '0;
       a_no_context <= '0;
+      a_key_drop   <= '0;
       a_sweep_all  <= 1'b0;
     end else begin
       for (int k = 0; k < 4; k++) begin
@@ -371,7 +374,9 @@
         a_stash[k]      <= alloc_need[k];
         a_want[k]       <= lane_lf[k] ? lane_valid[k] : alloc_go[k] & ~lane_long[k];
         a_drop[k]       <= alloc_need[k] & (~alloc_go[k] | lane_long[k]);
-        a_no_context[k] <= alloc_need[k] & ~alloc_go[k];
+        // a key drop with LF = 0 that meets no context leaves an unknown tail
+        a_no_context[k] <= (alloc_need[k] & ~alloc_go[k]) | (lane_key_drop[k] & ~lane_lf[k] & ~hit[k]);
+        a_key_drop[k]   <= lane_key_drop[k];
       end
       a_swept     <= swept;
       a_sweep_all <= sweep_all;
@@ -380,7 +385,9 @@
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++) begin
-      a_multi[k]      <= hit_multi[k];
+      // a key-dropped lane that meets a context is refused as a multiple match
+      // is, so that the context follows the drop rules, and it counts in KEY_DROP alone
+      a_multi[k]      <= hit_multi[k] | lane_key_drop[k];
       a_lf[k]         <= lane_lf[k];
       a_ctx[5*k +: 5] <= hit[k] ? hit_id[k] : alloc_id[k];
     end
@@ -426,7 +433,7 @@
       lane_may_want[k]   = a_hit[k] ? a_lf[k] : a_want[k];
       if (a_hit[k]) begin
         lane_want[k]      = a_lf[k] & ~hit_block[k] & ~a_multi[k];
-        lane_rule_drop[k] = ~lane_want[k];
+        lane_rule_drop[k] = ~lane_want[k] & ~(a_multi[k] & a_key_drop[k]);
       end else begin
         lane_want[k]      = a_want[k];
         lane_rule_drop[k] = a_drop[k];
--- a/rtl/dtc_port_filter.sv
+++ b/rtl/dtc_port_filter.sv
@@ -40,6 +40,7 @@
   output logic [3:0]   pf_lane_opt_nz,
   output logic [71:0]  pf_lane_ifc,
   output logic [3:0]   pf_lane_keep,
+  output logic [3:0]   pf_lane_key_drop,
 
   input  logic         bm_cmd_req,
   input  logic         bm_cmd_write,
@@ -49,7 +50,10 @@
   output logic [255:0] bm_rdata,
   output logic         bm_clear_busy,
 
-  output logic [2:0]   ev_filtered
+  input  logic [1:0]   cfg_key_valid,
+
+  output logic [2:0]   ev_filtered,
+  output logic [2:0]   ev_key_drop
 );
 
   localparam int STAGES = 4;
@@ -235,28 +239,38 @@
     assign group[k] = group_value;
   end
 
-  // bit select
+  // bit select and key check
   // idle frames and frames with PLI 0 are neither kept nor counted
   logic [3:0] keep;
   logic [3:0] filtered;
+  logic [3:0] key_drop;
 
   for (genvar k = 0; k < 4; k++) begin : g_select
     logic [15:0] port;
+    logic [1:0]  key;
     logic        carries_data;
+    logic        key_pass;
 
     assign port = lane[3][k][36:21];
+    assign key = lane[3][k][38:37];
     assign carries_data = ~(&port) & (lane[3][k][52:39] != 14'd0);
     assign keep[k] = looked_up_late[k] & group[k][port[3:0]] & carries_data;
     assign filtered[k] = control[3][k] & ~keep[k] & carries_data;
+    assign key_pass = ~(key == 2'd1 & ~cfg_key_valid[0]) & ~(key == 2'd2 & ~cfg_key_valid[1]);
+    assign key_drop[k] = keep[k] & ~key_pass;
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       pf_lane_keep <= '0;
+      pf_lane_key_drop <= '0;
       ev_filtered <= '0;
+      ev_key_drop <= '0;
     end else begin
       pf_lane_keep <= keep;
+      pf_lane_key_drop <= key_drop;
       ev_filtered <= 3'(filtered[0]) + 3'(filtered[1]) + 3'(filtered[2]) + 3'(filtered[3]);
+      ev_key_drop <= 3'(key_drop[0]) + 3'(key_drop[1]) + 3'(key_drop[2]) + 3'(key_drop[3]);
     end
   end
 
--- a/rtl/dtc_reassembly.sv
+++ b/rtl/dtc_reassembly.sv
@@ -24,6 +24,7 @@
   input  logic [3:0]   pf_lane_opt_nz,
   input  logic [71:0]  pf_lane_ifc,
   input  logic [3:0]   pf_lane_keep,
+  input  logic [3:0]   pf_lane_key_drop,
 
   output logic         desc_valid,
   input  logic         desc_ready,
@@ -84,6 +85,7 @@
   logic [16*CONTEXTS-1:0] context_port;
   logic [63:0]           s1_port;
 
+  // a key-dropped lane still takes part in the port compares, so that it meets its context
   assign s0_keep = {4{pf_valid}} & pf_lane_valid & pf_lane_keep;
 
   // only the first header of a port in a word can match a context
@@ -120,6 +122,7 @@
   logic                  s1_processed;
   logic                  s1_first;
   logic [3:0]            s1_keep;
+  logic [3:0]            s1_key_drop;
   logic [3:0]            s1_lf;
   logic [3:0]            s1_long;
   logic [4*CONTEXTS-1:0] s1_eq;
@@ -144,12 +147,14 @@
       s1_loss  <= 1'b0;
       s1_lost  <= 1'b0;
       s1_keep  <= '0;
+      s1_key_drop <= '0;
     end else begin
       s1_valid <= pf_valid;
       s1_sof   <= pf_valid & pf_sof;
       s1_loss  <= pf_loss;
       s1_lost  <= pf_valid & pf_lost;
-      s1_keep  <= s0_keep;
+      s1_keep  <= s0_keep & ~pf_lane_key_drop;
+      s1_key_drop <= s0_keep & pf_lane_key_drop;
     end
   end
 
@@ -239,6 +244,7 @@
     .sweep_frame     (s1_valid & s1_sof),
     .sweep_all       (s1_loss),
     .lane_valid      (s1_keep),
+    .lane_key_drop   (s1_key_drop),
     .lane_lf         (s1_lf),
     .lane_long       (s1_long),
     .lane_port       (s1_port),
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
