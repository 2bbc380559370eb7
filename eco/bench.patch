--- a/tb/dtc_model.sv
+++ b/tb/dtc_model.sv
@@ -13,9 +13,10 @@
   localparam logic [11:0] ADDR_PLOAM_DATA  = 12'h084;
   localparam logic [11:0] ADDR_BITMAP_DATA = 12'h0A0;
   localparam logic [11:0] ADDR_BITMAP_CMD  = 12'h0C0;
+  localparam logic [11:0] ADDR_KEY_VALID   = 12'h0C4;
   localparam logic [11:0] ADDR_COUNTERS    = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h0D7C0001;
+  localparam logic [31:0] ID_VALUE = 32'h0D7C0002;
 
   localparam int CONTEXTS = 12;
   localparam int FRAGMENT_BYTES = 2048;
@@ -31,7 +32,7 @@
     SFC_CORRECTED, SFC_BAD, HDR_CORRECTED, HDR_BAD, SYNC_LOSS, FRAME_DROP,
     ALLOC_CORRECTED, ALLOC_BAD, GRANTS, GRANT_DROP, PLOAM_KEPT, PLOAM_DROP,
     XGEM_CORRECTED, XGEM_BAD, FILTERED, DROP_RING, DROP_DESC, DROP_CUT,
-    FRAG_DROP, PACKETS, JOINED, COUNTER_COUNT
+    FRAG_DROP, PACKETS, JOINED, KEY_DROP, COUNTER_COUNT
   } counter_e;
 
   typedef enum int {
--- a/tb/dtc_tb.sv
+++ b/tb/dtc_tb.sv
@@ -2736,6 +2736,7 @@
     for (int k = 0; k < 8; k++)
       expect_register(ADDR_BITMAP_DATA + 12'(4 * k), 0, $sformatf("BITMAP_DATA %0d", k));
     expect_register(ADDR_BITMAP_CMD, 0, "BITMAP_CMD");
+    expect_register(ADDR_KEY_VALID, 32'h6, "KEY_VALID");
     for (int c = 0; c < int'(COUNTER_COUNT); c++) begin
       counter_e counter = counter_e'(c);
       expect_register(counter_address(counter), 0, counter.name());
@@ -2748,6 +2749,10 @@
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
     expect_register(ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE written with ones");
     write_register(ADDR_IRQ_ENABLE, 32'h0);
+    write_register(ADDR_KEY_VALID, 32'hFFFF_FFF9);
+    expect_register(ADDR_KEY_VALID, 32'h0, "KEY_VALID with both keys cleared");
+    write_register(ADDR_KEY_VALID, 32'hFFFF_FFFF);
+    expect_register(ADDR_KEY_VALID, 32'h6, "KEY_VALID written with ones");
     for (int i = 0; i < 16; i++)
       write_register(ADDR_ALLOC_ID + 12'(4 * i), 32'hFFFF_FFFF ^ 32'(i));
     for (int i = 0; i < 16; i++)
@@ -2772,7 +2777,7 @@
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_SFC, 0, "SFC after a write");
     expect_register(ADDR_PLOAM_COUNT, 0, "PLOAM_COUNT after a write");
-    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h088, 12'h09C, 12'h0C4, 12'h0FC, 12'h154, 12'h200, 12'h800, 12'hFFC};
+    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h088, 12'h09C, 12'h0C8, 12'h0FC, 12'h158, 12'h200, 12'h800, 12'hFFC};
     misaligned = '{12'h001, 12'h006, 12'h009, 12'h043, 12'h0C2, 12'h101};
     foreach (unmapped[i]) begin
       expect_slverr(0, unmapped[i], 0, "read of an unmapped address");
