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
@@ -25,13 +26,14 @@
   localparam int GRANT_LATENCY = 6;
   localparam int BITMAP_CLEAR_CYCLES = 256;
   localparam logic [15:0] IDLE_PORT = 16'hFFFF;
+  localparam logic [2:0] KEYS_VALID = 3'b110;
   localparam logic [9:0] BROADCAST_ONU = 10'h3FF;
 
   typedef enum int {
     SFC_CORRECTED, SFC_BAD, HDR_CORRECTED, HDR_BAD, SYNC_LOSS, FRAME_DROP,
     ALLOC_CORRECTED, ALLOC_BAD, GRANTS, GRANT_DROP, PLOAM_KEPT, PLOAM_DROP,
     XGEM_CORRECTED, XGEM_BAD, FILTERED, DROP_RING, DROP_DESC, DROP_CUT,
-    FRAG_DROP, PACKETS, JOINED, COUNTER_COUNT
+    FRAG_DROP, PACKETS, JOINED, KEY_DROP, COUNTER_COUNT
   } counter_e;
 
   typedef enum int {
@@ -147,6 +149,8 @@
     admission_e  admission = ADMIT;
     int          offset;
     int          fs_number;
+    bit          key_free;
+    bit          left;
 
     function new(logic [15:0] port_id, int length, bit last = 1, logic [1:0] key_index = 0);
       port = port_id;
@@ -200,6 +204,15 @@
     int           content = -1;
     logic [255:0] words[$];
     longint       word_cycle[$];
+    // KEY_VALID written in the gap before word key_word
+    bit           key_change;
+    logic [2:0]   key_after;
+    int           key_word = -1;
+    longint       key_cycle;
+    longint       key_held_cycle;
+    // dec_valid held low for pause_cycles before word pause_word
+    int           pause_word = -1;
+    int           pause_cycles;
 
     function new(logic [50:0] counter);
       sfc = counter;
@@ -316,6 +329,7 @@
     bit         joined;
     int         context_index = -1;
     string      name;
+    xgem_frame  source;
   endclass
 
   class expected_grant;
@@ -374,6 +388,9 @@
     logic [13:0] alloc_id[16];
     bit          alloc_valid[16];
     bit          port_enabled[65536];
+    logic [2:0]  key_valid;
+    bit          key_free[4];
+    xgem_frame   key_free_frames[$];
 
     sync_e       sync_state;
     logic [50:0] local_sfc;
@@ -405,6 +422,10 @@
     function void reset();
       enable = 1;
       onu_id = '0;
+      key_valid = KEYS_VALID;
+      foreach (key_free[k])
+        key_free[k] = 0;
+      key_free_frames.delete();
       foreach (alloc_id[i]) begin
         alloc_id[i] = '0;
         alloc_valid[i] = 0;
@@ -584,12 +605,16 @@
           count(FRAME_DROP);
         else if (previous != HUNT || sync_state != HUNT)
           count_maybe(FRAME_DROP);
+        if (f.key_change)
+          key_valid = f.key_after;
         return;
       end
 
       bwmap(f);
       ploam(f);
       delineate(f);
+      if (f.key_change)
+        key_valid = f.key_after;
 
       if (f.loss_word >= 0) begin
         sync_state = HUNT;
@@ -701,11 +726,41 @@
           count(FILTERED);
           continue;
         end
+        if (x.key inside {1, 2} && key_free[x.key]) begin
+          if (!x.lf || match(x.port) >= 0 || x.admission != ADMIT)
+            problem($sformatf("%s: only admitted whole SDUs of a port without a context can meet a KEY_VALID write", x.name()));
+          x.key_free = 1;
+          key_free_frames.push_back(x);
+          count_maybe(KEY_DROP);
+        end else if (x.key inside {1, 2} && !key_seen(f, x)[x.key]) begin
+          count(KEY_DROP);
+          key_drop(x);
+          continue;
+        end
         cut = x.last_word() >= limit;
         admit(f, x, cut);
       end
     endfunction
 
+    // a word is delineated when the next word arrives, so the headers of the word before
+    // the gap of a planned write are checked after it
+    function logic [2:0] key_seen(fs_frame f, xgem_frame x);
+      if (f.key_change && f.key_word >= 0 && x.first_word() >= f.key_word - 1)
+        return f.key_after;
+      return key_valid;
+    endfunction
+
+    // A key drop acts on the contexts that the header matches as any drop of it does, but counts in
+    // KEY_DROP alone. Only a drop with LF = 0 that matches nothing leaves an unknown tail.
+    function void key_drop(xgem_frame x);
+      int hits[$];
+      matching_contexts(x.port, hits);
+      foreach (hits[i])
+        enter(hits[i], x.lf ? CTX_STALE : CTX_BLOCK, x.port);
+      if (hits.size() == 0 && !x.lf)
+        unknown_next = 1;
+    endfunction
+
     function int match(logic [15:0] port);
       foreach (contexts[i])
         if (contexts[i].state inside {CTX_OPEN, CTX_BLOCK} && contexts[i].port == port && contexts[i].tag == frame_number - 1)
@@ -713,6 +768,13 @@
       return -1;
     endfunction
 
+    function void matching_contexts(input logic [15:0] port, output int hits[$]);
+      hits.delete();
+      foreach (contexts[i])
+        if (contexts[i].state inside {CTX_OPEN, CTX_BLOCK} && contexts[i].port == port && contexts[i].tag == frame_number - 1)
+          hits.push_back(i);
+    endfunction
+
     function int free_context();
       foreach (contexts[i])
         if (contexts[i].state == CTX_FREE)
@@ -752,6 +814,7 @@
 
     function void admit(fs_frame f, xgem_frame x, bit cut);
       int c;
+      int hits[$];
       bit room;
       expected_packet packet;
 
@@ -760,6 +823,14 @@
       if (x.admission == ADMIT_OR_DROP && (c >= 0 || !x.lf))
         problem($sformatf("%s: only whole SDUs can be left to ring room", x.name()));
 
+      matching_contexts(x.port, hits);
+      if (hits.size() > 1) begin
+        count(FRAG_DROP);
+        foreach (hits[i])
+          enter(hits[i], x.lf ? CTX_STALE : CTX_BLOCK, x.port);
+        return;
+      end
+
       if (c < 0 && x.lf) begin
         if (!room) begin
           room_drop(x);
@@ -779,7 +850,8 @@
         end
         packet = new;
         packet.name = x.name();
-        packet.optional = x.admission == ADMIT_OR_DROP;
+        packet.optional = x.admission == ADMIT_OR_DROP || x.key_free;
+        packet.source = x;
         add_fragment(packet, x, f.sfc, unknown_now, 0, 1);
         send(packet);
         return;
@@ -882,6 +954,15 @@
     int          largest = 1500;
     admission_e  admission = ADMIT;
     xgem_frame   carry;
+    // the OLT keeps one key index per port in an FS frame and changes it at a frame boundary
+    bit          one_key_per_port;
+    logic [1:0]  port_key[logic [15:0]];
+
+    function logic [1:0] key_of(logic [15:0] port);
+      if (!port_key.exists(port))
+        port_key[port] = 2'($urandom_range(3, 0));
+      return port_key[port];
+    endfunction
 
     function logic [15:0] pick_port();
       int roll;
@@ -906,7 +987,7 @@
     endfunction
 
     function xgem_frame make(logic [15:0] port, int length, bit last);
-      xgem_frame x = new(port, length, last, 2'($urandom_range(2, 0)));
+      xgem_frame x = new(port, length, last, one_key_per_port ? key_of(port) : 2'($urandom_range(2, 0)));
       if ($urandom_range(99, 0) < options_percent)
         x.options = 18'($urandom) | 18'h1;
       if (port == IDLE_PORT) begin
@@ -926,7 +1007,13 @@
       logic [15:0] port;
       xgem_frame first;
       remaining = payload_bytes;
+      if (one_key_per_port)
+        foreach (port_key[p])
+          if ($urandom_range(99, 0) < key_change_percent)
+            port_key[p] = 2'($urandom_range(3, 0));
       if (carry != null) begin
+        if (one_key_per_port)
+          carry.key = key_of(carry.port);
         f.xgems.push_back(carry);
         remaining -= carry.bytes();
         carry = null;
--- a/tb/dtc_tb.sv
+++ b/tb/dtc_tb.sv
@@ -169,6 +169,7 @@
   bit      record_words;
   longint  reset_word_first;
   longint  reset_word_last;
+  longint  pause_end;
 
   function automatic bit data_cycle(longint edge_number);
     if (cadence_burst)
@@ -204,6 +205,7 @@
     record_words = 0;
     reset_word_first = 0;
     reset_word_last = -1;
+    pause_end = -1;
     forever begin
       @(posedge core_clk);
       #(drive_delay);
@@ -217,13 +219,15 @@
       if (sending == null && send_queue.size() > 0 && now >= earliest_start && data_cycle(now)) begin
         sending = send_queue.pop_front();
         send_index = 0;
+        if (sending.key_change)
+          plan_key_gap(sending, now);
         // words that arrive during a core reset are discarded by the design
         if (!core_quiet(now)) begin
           model.frame(sending);
           model_problems();
         end
       end
-      if (sending != null && data_cycle(now)) begin
+      if (sending != null && data_cycle(now) && now > pause_end) begin
         dec_valid = 1;
         dec_sof = send_index == 0;
         dec_data = sending.words[send_index];
@@ -232,6 +236,8 @@
         if (record_words)
           word_cycles.push_back(now);
         send_index++;
+        if (send_index == sending.pause_word)
+          pause_end = now + sending.pause_cycles;
         if (send_index >= sending.received_words())
           sending = null;
       end else begin
@@ -254,6 +260,29 @@
     send_queue.push_back(f);
   endtask
 
+  // the first gap of the cadence or planned pause inside the frame, from the cycle of its first word
+  function automatic void plan_key_gap(fs_frame f, longint start);
+    longint at;
+    longint previous;
+    at = start;
+    previous = start;
+    for (int k = 1; k < f.received_words(); k++) begin
+      if (k == f.pause_word)
+        at += f.pause_cycles;
+      do
+        at++;
+      while (!data_cycle(at));
+      if (at - previous > 200 || k == f.pause_word) begin
+        f.key_word = k;
+        f.key_cycle = at;
+        f.key_held_cycle = previous;
+        return;
+      end
+      previous = at;
+    end
+    error($sformatf("bench: FS frame of SFC 0x%013h has no cadence gap for its KEY_VALID write", f.sfc));
+  endfunction
+
   task automatic wait_sent();
     while (send_queue.size() > 0 || sending != null)
       @(posedge core_clk);
@@ -479,6 +508,8 @@
     end
     beat_index++;
     if (axis_tlast || beat_index >= current_packet.beats.size()) begin
+      if (current_packet.source != null)
+        current_packet.source.left = 1;
       void'(model.packets.pop_front());
       packets_seen += axis_tlast;
       joined_seen += axis_tlast && current_packet.joined;
@@ -536,14 +567,20 @@
   realtime access_start;
   realtime access_phase;
   realtime access_end;
+  longint access_start_cycle;
+  longint access_end_cycle;
 
-  // with phase_after set, the access phase is first sampled at the first apb_clk edge after that time
+  // with phase_after set, the access phase is first sampled at the first apb_clk edge after that time,
+  // and with held set, the caller has taken the bus and keeps it after the access
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
-                            output logic [31:0] rdata, output bit slverr, input int limit = 600, input realtime phase_after = 0);
+                            output logic [31:0] rdata, output bit slverr, input int limit = 600, input realtime phase_after = 0,
+                            input bit held = 0);
     int waited;
-    while (apb_busy)
-      @(posedge apb_clk);
-    apb_busy = 1;
+    if (!held) begin
+      while (apb_busy)
+        @(posedge apb_clk);
+      apb_busy = 1;
+    end
     @(posedge apb_clk);
     while ($realtime + 2 * APB_PERIOD <= phase_after)
       @(posedge apb_clk);
@@ -554,6 +591,7 @@
     apb_paddr = address;
     apb_pwdata = wdata;
     access_start = $realtime;
+    access_start_cycle = cycle;
     @(posedge apb_clk);
     #1;
     apb_penable = 1;
@@ -580,11 +618,13 @@
     end
     @(posedge apb_clk);
     access_end = $realtime;
+    access_end_cycle = cycle;
     #1;
     apb_psel = 0;
     apb_penable = 0;
     apb_pwrite = 0;
-    apb_busy = 0;
+    if (!held)
+      apb_busy = 0;
   endtask
 
   task automatic write_register(logic [11:0] address, logic [31:0] value);
@@ -1136,6 +1176,7 @@
     longint first;
     longint counted;
     bit ploam_done;
+    fs_frame list[$];
     start_up();
     configure();
     set_cadence(1);
@@ -1143,10 +1184,17 @@
     stream_ready = READY_SHORT_GAPS;
     grant_ready = READY_SHORT_GAPS;
     grant_timing_exact = 1;
-    progress("workload: 24 FS frames at 57 words every 347 cycles");
+    progress("workload: 24 FS frames at 57 words every 347 cycles, key 2 invalid from frame 6 to frame 16");
 
-    for (int i = 0; i < 24; i++)
-      send(traffic_frame($urandom_range(190, 110), $urandom_range(16, 4), 30, $urandom_range(2, 0), 30));
+    sdus.one_key_per_port = 1;
+    for (int i = 0; i < 24; i++) begin
+      list.push_back(traffic_frame($urandom_range(190, 110), $urandom_range(16, 4), 30, $urandom_range(2, 0), 30));
+      send(list[i]);
+    end
+    list[6].key_change = 1;
+    list[6].key_after = 3'b010;
+    list[16].key_change = 1;
+    list[16].key_after = 3'b110;
     send(idle_frame());
     word_cycles.delete();
     record_words = 1;
@@ -1157,6 +1205,10 @@
         wait_sent();
         ploam_done = 1;
       end
+      begin
+        key_write_in_gap(list[5], list[6]);
+        key_write_in_gap(list[15], list[16]);
+      end
       while (!ploam_done || model.ploam_queue.size() > 0) begin
         logic [31:0] waiting;
         wait_apb_cycles(20);
@@ -1175,7 +1227,10 @@
         error($sformatf("workload: the model expects %s to move", counter.name()));
     end
     check_irq_status("workload");
-    progress($sformatf("workload: %0d packets, %0d joined, %0d grants", packets_seen, joined_seen, grants_seen));
+    if (model.count_min[KEY_DROP] == 0)
+      error("bench: the workload dropped no frame of key index 2");
+    progress($sformatf("workload: %0d packets, %0d joined, %0d grants, %0d frames dropped by the key check", packets_seen, joined_seen,
+                       grants_seen, model.count_min[KEY_DROP]));
 
     // whole bursts from the first traffic word
     first = word_cycles[0];
@@ -1904,6 +1959,7 @@
     list.push_back(frame_with(null, null, null, 2));
     reassembly_case("tails after sync gain", list);
 
+    key_fragment_cases();
     check_counters("reassembly");
     check_irq_status("reassembly");
     figure("cycles", real'(cycle));
@@ -2490,6 +2546,8 @@
     for (int direct = 0; direct < 2; direct++)
       for (int left = 0; left <= int'(LEFT_BLOCK); left++)
         reset_with_contexts_left(left_e'(left), direct);
+    key_core_reset(1);
+    key_core_reset(0);
     figure("cycles", real'(cycle));
   endtask
 
@@ -2787,6 +2845,7 @@
     check_irq_pin(1, "after the APB reset in test mode");
     expect_register(ADDR_ONU_ID, 32'(model.onu_id), "ONU_ID after the APB reset in test mode");
 
+    key_apb_reset();
     check_counters("apb_reset");
     figure("cycles", real'(cycle));
   endtask
@@ -3195,6 +3254,7 @@
     room_drops_end("row write during lookups");
     check_row(8'h7E);
 
+    key_filter_cases();
     check_counters("filter");
     check_irq_status("filter");
     figure("cycles", real'(cycle));
@@ -3222,6 +3282,7 @@
     for (int k = 0; k < 8; k++)
       expect_register(ADDR_BITMAP_DATA + 12'(4 * k), 0, $sformatf("BITMAP_DATA %0d", k));
     expect_register(ADDR_BITMAP_CMD, 0, "BITMAP_CMD");
+    expect_register(ADDR_KEY_VALID, 32'h6, "KEY_VALID");
     for (int c = 0; c < int'(COUNTER_COUNT); c++) begin
       counter_e counter = counter_e'(c);
       expect_register(counter_address(counter), 0, counter.name());
@@ -3234,6 +3295,10 @@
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
@@ -3258,7 +3323,7 @@
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_SFC, 0, "SFC after a write");
     expect_register(ADDR_PLOAM_COUNT, 0, "PLOAM_COUNT after a write");
-    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h088, 12'h09C, 12'h0C4, 12'h0FC, 12'h154, 12'h200, 12'h800, 12'hFFC};
+    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h088, 12'h09C, 12'h0C8, 12'h0FC, 12'h158, 12'h200, 12'h800, 12'hFFC};
     misaligned = '{12'h001, 12'h006, 12'h009, 12'h043, 12'h0C2, 12'h101};
     foreach (unmapped[i]) begin
       expect_slverr(0, unmapped[i], 0, "read of an unmapped address");
@@ -3336,6 +3401,7 @@
     expect_register(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS bit 2 cleared while messages keep arriving", 32'h4);
     read_all_ploam("registers");
     flush("clears against running events");
+    key_drop_clear();
     write_register(ADDR_IRQ_STATUS, 32'h3F);
     model.irq_status = '0;
     expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing every bit");
@@ -3491,6 +3557,693 @@
     figure("cycles", real'(cycle));
   endtask
 
+  // key check
+
+  task automatic set_key_valid(logic [31:0] value);
+    write_register(ADDR_KEY_VALID, value);
+    model.key_valid = value[2:0] & KEYS_VALID;
+  endtask
+
+  task automatic expect_key_drops(string what);
+    longint value;
+    read_counter(KEY_DROP, value);
+    if (model.count_min[KEY_DROP] != model.count_max[KEY_DROP])
+      error($sformatf("bench: %s: KEY_DROP is expected from %0d to %0d, not exactly", what, model.count_min[KEY_DROP], model.count_max[KEY_DROP]));
+    else if (value != model.count_min[KEY_DROP])
+      error($sformatf("%s: KEY_DROP reads %0d, expected %0d", what, value, model.count_min[KEY_DROP]));
+  endtask
+
+  function automatic bit key_dropped(logic [1:0] key, logic [2:0] valid);
+    return key inside {1, 2} && !valid[key];
+  endfunction
+
+  function automatic logic [1:0] invalid_key(logic [2:0] valid);
+    return valid[1] ? 2'd2 : 2'd1;
+  endfunction
+
+  function automatic logic [1:0] passing_key(logic [2:0] valid);
+    int roll;
+    roll = $urandom_range(3, 0);
+    if (key_dropped(2'(roll), valid))
+      return roll == 1 ? 2'd0 : 2'd3;
+    return 2'(roll);
+  endfunction
+
+  // headers of one word from header lane 0: I an idle frame of no payload (two 4-byte lanes), D a frame
+  // that the key check drops, K one that it keeps, F one that the port filter drops (three lanes each)
+  function automatic void word_of(fs_frame f, string slots, logic [2:0] valid);
+    align_to(f, 0);
+    foreach (slots[i])
+      case (slots[i])
+        "I": void'(add_xgem(f, IDLE_PORT, 0, 1, 0));
+        "D": void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(4, 1), 1, invalid_key(valid)));
+        "K": void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(4, 1), 1, passing_key(valid)));
+        "F": void'(add_xgem(f, disabled_ports[$urandom_range(3, 0)], $urandom_range(4, 1), 1, invalid_key(valid)));
+        default: error({"bench: no header kind ", slots.substr(i, i)});
+      endcase
+  endfunction
+
+  // each header lane alone with every key index, beside filtered, idle and empty frames of the same key index;
+  // with a key invalid, a dropped first fragment in the lane marks the unmatched frames of the next FS frame
+  task automatic key_lanes();
+    logic [2:0] settings[4] = '{3'b110, 3'b100, 3'b010, 3'b000};
+    fs_frame f;
+    xgem_frame x;
+    longint drops_before;
+    longint drops_after;
+    int expected;
+    bit first_dropped;
+    foreach (settings[s]) begin
+      set_key_valid(s == 3 ? 32'hFFFF_FFF9 : 32'(settings[s]));
+      expect_register(ADDR_KEY_VALID, 32'(settings[s]), "KEY_VALID");
+      for (int lane = 0; lane < 4; lane++) begin
+        f = frames.next();
+        expected = 0;
+        for (int key = 0; key < 4; key++) begin
+          in_lane(f, lane, fragment(enabled_ports[$urandom_range(11, 0)], $urandom_range(40, 1), 1, 2'(key)));
+          in_lane(f, lane, fragment(disabled_ports[lane], $urandom_range(40, 1), 1, 2'(key)));
+          in_lane(f, lane, fragment(enabled_ports[$urandom_range(11, 0)], 0, 1, 2'(key)));
+          in_lane(f, lane, fragment(IDLE_PORT, 4 * $urandom_range(4, 1), 1, 2'(key)));
+          expected += key_dropped(2'(key), settings[s]);
+        end
+        first_dropped = settings[s] != 3'b110 && (lane + s) % 2 == 1;
+        if (first_dropped) begin
+          x = fragment(enabled_ports[lane], $urandom_range(200, 1), 0, invalid_key(settings[s]));
+          in_lane(f, lane, x);
+          expected++;
+        end
+        f.tail_idle_bytes = 64;
+        f.build();
+        read_counter(KEY_DROP, drops_before);
+        send(f);
+        f = frames.next();
+        void'(add_xgem(f, enabled_ports[4 + lane], $urandom_range(100, 1), 1, 0));
+        void'(add_xgem(f, enabled_ports[8 + lane], $urandom_range(100, 1), 1, 3));
+        f.tail_idle_bytes = 64;
+        f.build();
+        send(f);
+        flush($sformatf("key check in header lane %0d with KEY_VALID 0x%0h", lane, settings[s]));
+        read_counter(KEY_DROP, drops_after);
+        if (drops_after - drops_before != expected)
+          error($sformatf("header lane %0d, KEY_VALID 0x%0h: KEY_DROP rose by %0d, expected %0d", lane, settings[s], drops_after - drops_before, expected));
+        expect_key_drops($sformatf("header lane %0d, KEY_VALID 0x%0h", lane, settings[s]));
+      end
+      check_counters($sformatf("key check with KEY_VALID 0x%0h", settings[s]));
+    end
+  endtask
+
+  // drops in two or three header lanes in one cycle, beside kept and filtered frames of the same word,
+  // then 12-byte frames back to back, which drop three, three and two a word in consecutive cycles
+  task automatic key_lanes_together();
+    string patterns[$] = '{"DDK", "DKD", "IDD", "DDD", "DIID", "IDID", "IIDD", "DFD", "FDD", "KIID"};
+    fs_frame f;
+    longint drops_before;
+    longint drops_after;
+    int expected;
+    set_key_valid(3'b100);
+    foreach (patterns[p]) begin
+      f = frames.next();
+      for (int r = 0; r < 12; r++)
+        word_of(f, patterns[p], model.key_valid);
+      f.tail_idle_bytes = 64;
+      f.build();
+      expected = 0;
+      foreach (patterns[p][i])
+        expected += patterns[p][i] == "D";
+      expected *= 12;
+      read_counter(KEY_DROP, drops_before);
+      send(f);
+      flush({"drops in one word: ", patterns[p]});
+      read_counter(KEY_DROP, drops_after);
+      if (drops_after - drops_before != expected)
+        error($sformatf("12 words of %s: KEY_DROP rose by %0d, expected %0d", patterns[p], drops_after - drops_before, expected));
+    end
+    f = frames.next();
+    for (int i = 0; i < 240; i++)
+      void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(4, 1), 1, 2'd1));
+    f.tail_idle_bytes = 64;
+    f.build();
+    read_counter(KEY_DROP, drops_before);
+    send(f);
+    flush("drops in consecutive cycles");
+    read_counter(KEY_DROP, drops_after);
+    if (drops_after - drops_before != 240)
+      error($sformatf("240 dropped frames back to back: KEY_DROP rose by %0d", drops_after - drops_before));
+    expect_key_drops("drops in one cycle");
+    check_counters("drops in one cycle");
+    set_key_valid(3'b110);
+  endtask
+
+  // dropped frames take no ring room and no descriptor: with axis_tready low, long or many dropped frames
+  // sit between frames that fill the ring or the descriptor queue
+  task automatic key_drops_take_no_room();
+    fs_frame f;
+    xgem_frame x;
+    progress("filter: dropped frames take no ring room");
+    set_key_valid(3'b010);
+    stream_ready = READY_LOW;
+    f = frames.next();
+    void'(add_xgem(f, enabled_ports[0], 16383, 1, 2));
+    void'(add_xgem(f, enabled_ports[1], 14000, 1, 0));
+    void'(add_xgem(f, enabled_ports[2], 16383, 1, 2));
+    void'(add_xgem(f, enabled_ports[3], 14000, 1, 3));
+    void'(add_xgem(f, enabled_ports[4], 16383, 1, 2));
+    f.build();
+    send(f);
+    send(idle_frame());
+    wait_sent();
+    wait_core_cycles(100);
+    stream_ready = READY_HIGH;
+    drain("dropped frames and ring room");
+
+    progress("filter: dropped frames take no descriptor");
+    stream_ready = READY_LOW;
+    f = frames.next();
+    for (int i = 0; i < 300; i++)
+      void'(add_xgem(f, enabled_ports[i % 12], $urandom_range(8, 1), 1, 2));
+    for (int i = 0; i < 28; i++)
+      void'(add_xgem(f, enabled_ports[i % 12], $urandom_range(8, 1), 1, 2'(i % 2) * 3));
+    f.build();
+    send(f);
+    send(idle_frame());
+    wait_sent();
+    wait_core_cycles(100);
+    stream_ready = READY_HIGH;
+    drain("dropped frames and descriptors");
+    check_counters("dropped frames take no room");
+    set_key_valid(3'b110);
+  endtask
+
+  // frames admitted before a write leave unchanged, however long they wait behind axis_tready low
+  task automatic key_write_behind_ready();
+    fs_frame f;
+    progress("filter: both keys cleared while admitted frames wait behind axis_tready");
+    stream_ready = READY_LOW;
+    f = frames.next();
+    for (int i = 0; i < 16; i++)
+      void'(add_xgem(f, enabled_ports[i % 12], $urandom_range(400, 1), 1, 2'(1 + i % 2)));
+    f.tail_idle_bytes = 64;
+    f.build();
+    send(f);
+    send(idle_frame());
+    wait_sent();
+    wait_core_cycles(100);
+    set_key_valid(3'b000);
+    wait_core_cycles(100);
+    stream_ready = READY_SHORT_GAPS;
+    drain("frames admitted before KEY_VALID was cleared");
+    f = frames.next();
+    for (int i = 0; i < 16; i++)
+      void'(add_xgem(f, enabled_ports[i % 12], $urandom_range(400, 1), 1, 2'(i % 4)));
+    f.tail_idle_bytes = 64;
+    f.build();
+    send(f);
+    flush("frames after KEY_VALID was cleared");
+    expect_key_drops("both keys cleared behind axis_tready");
+    set_key_valid(3'b110);
+  endtask
+
+  // A frame checked before a write's access phase starts sees the old value, and one whose header word
+  // arrived after the access completed sees the new one. In between the choice is free, but a frame that
+  // sees the new value is never followed by one that sees the old. The header of a word is checked within
+  // 32 cycles of its arrival.
+  task automatic key_windows(string what, fs_frame list[$], int key, logic [2:0] values[$], longint starts[$], longint ends[$]);
+    longint value;
+    longint header;
+    int dropped;
+    int phase;
+    int free;
+    int certain_drops;
+    bit kept;
+    bit new_seen[$];
+    xgem_frame x;
+    dropped = 0;
+    certain_drops = 0;
+    foreach (starts[t])
+      new_seen.push_back(0);
+    foreach (list[n])
+      foreach (list[n].xgems[i]) begin
+        x = list[n].xgems[i];
+        if (!x.key_free)
+          continue;
+        header = list[n].word_cycle[x.first_word()];
+        phase = 0;
+        free = -1;
+        foreach (starts[t]) begin
+          if (header + 1 > ends[t])
+            phase = t + 1;
+          else if (header + 32 >= starts[t])
+            free = free < 0 ? t : -2;
+        end
+        dropped += !x.left;
+        if (free == -2) begin
+          error($sformatf("bench: %s: %s meets two writes", what, x.name()));
+        end else if (free < 0) begin
+          kept = values[phase][key];
+          certain_drops += !kept;
+          if (x.left != kept)
+            error($sformatf("%s: %s, checked while KEY_VALID was 0x%0h, %s", what, x.name(), values[phase], x.left ? "left" : "was dropped"));
+        end else if (values[free][key] != values[free + 1][key]) begin
+          if (x.left == values[free + 1][key])
+            new_seen[free] = 1;
+          else if (new_seen[free])
+            error($sformatf("%s: %s saw KEY_VALID 0x%0h after an earlier frame had seen 0x%0h", what, x.name(), values[free], values[free + 1]));
+        end
+      end
+    read_counter(KEY_DROP, value);
+    if (value != model.count_min[KEY_DROP] + dropped)
+      error($sformatf("%s: KEY_DROP reads %0d, %0d frames did not leave beside %0d other drops", what, value, dropped, model.count_min[KEY_DROP]));
+    if (certain_drops == 0)
+      error($sformatf("bench: %s: no frame was certain to meet the cleared key", what));
+    progress($sformatf("%s: %0d frames of key %0d dropped, %0d of them certain", what, dropped, key, certain_drops));
+    model.count_min[KEY_DROP] = value;
+    model.count_max[KEY_DROP] = value;
+    foreach (model.key_free[k])
+      model.key_free[k] = 0;
+  endtask
+
+  // key 1 cleared and marked valid again while headers arrive
+  task automatic key_write_during_traffic();
+    fs_frame list[$];
+    fs_frame f;
+    logic [2:0] values[$];
+    longint starts[$];
+    longint ends[$];
+    progress("filter: key 1 cleared and marked valid again while headers arrive");
+    set_cadence(0, 2);
+    stream_ready = READY_HIGH;
+    model.key_free[1] = 1;
+    for (int i = 0; i < 3; i++) begin
+      f = frames.next();
+      for (int k = 0; k < 70; k++)
+        void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(200, 40), 1, 2'($urandom_range(3, 0))));
+      f.tail_idle_bytes = 64;
+      f.build();
+      list.push_back(f);
+      send(f);
+    end
+    send(idle_frame());
+    values = '{3'b110, 3'b100, 3'b110};
+    while (!(sending == list[0] && send_index > 150))
+      @(posedge core_clk);
+    write_register(ADDR_KEY_VALID, 32'(values[1]));
+    starts.push_back(access_start_cycle);
+    ends.push_back(access_end_cycle);
+    wait_core_cycles(600);
+    write_register(ADDR_KEY_VALID, 32'(values[2]));
+    starts.push_back(access_start_cycle);
+    ends.push_back(access_end_cycle);
+    wait_sent();
+    drain("KEY_VALID written during traffic");
+    key_windows("KEY_VALID written during traffic", list, 1, values, starts, ends);
+    model.key_valid = values[2];
+    check_counters("KEY_VALID written during traffic");
+    set_cadence(1);
+  endtask
+
+  task automatic key_filter_cases();
+    progress("filter: key check in every header lane");
+    sync_up();
+    key_lanes();
+    progress("filter: key drops in two and three header lanes in one cycle");
+    key_lanes_together();
+    key_drops_take_no_room();
+    key_write_behind_ready();
+    key_write_during_traffic();
+  endtask
+
+  // fragmented SDUs across changes of KEY_VALID, each written after the FS frame before it was checked,
+  // or in the decoder pause of a frame with key_change set
+  task automatic key_case(string what, fs_frame list[$], int keys[$]);
+    longint drops_before;
+    longint drops_after;
+    longint expected;
+    progress({"reassembly: ", what});
+    if (model.open_contexts() != 0)
+      error($sformatf("bench: %0d contexts still in use before %s", model.open_contexts(), what));
+    expected = model.count_min[KEY_DROP];
+    foreach (list[i]) begin
+      if (keys[i] >= 0) begin
+        wait_sent();
+        wait_core_cycles(40);
+        set_key_valid(32'(keys[i]));
+      end
+      send(list[i]);
+      if (list[i].key_change)
+        key_write_at_gap(list[i]);
+    end
+    flush(what);
+    check_counters(what);
+    expect_key_drops(what);
+    progress($sformatf("reassembly: %s: %0d key drops", what, model.count_min[KEY_DROP] - expected));
+  endtask
+
+  task automatic key_fragment_cases();
+    fs_frame list[$];
+    int keys[$];
+    xgem_frame a[$];
+    xgem_frame b[$];
+    logic [15:0] port;
+    logic [15:0] other;
+
+    port = enabled_ports[36];
+    other = enabled_ports[37];
+    list = '{frame_with(fragment(port, 500, 0, 1), fragment(other, 40, 1, 0), null, 0),
+             frame_with(fragment(port, 120, 1, 1), fragment(other, 50, 1, 0), null, 0),
+             frame_with(fragment(other, 60, 1, 0), fragment(port, 70, 1, 2), null, 0)};
+    keys = '{3'b100, -1, -1};
+    key_case("first fragment and continuation both dropped by the key check", list, keys);
+
+    port = enabled_ports[38];
+    list = '{frame_with(fragment(port, 300, 0, 1), null, null, 0),
+             frame_with(fragment(port, 80, 1, 1), fragment(other, 90, 1, 3), null, 0)};
+    keys = '{3'b100, 3'b110};
+    key_case("key marked valid between the fragments", list, keys);
+
+    port = enabled_ports[39];
+    list = '{frame_with(fragment(port, 300, 0, 1), null, null, 0),
+             frame_with(fragment(port, 70, 1, 2), null, null, 0)};
+    keys = '{3'b100, -1};
+    key_case("first fragment dropped, continuation with the other key", list, keys);
+
+    port = enabled_ports[40];
+    list = '{frame_with(fragment(port, 600, 0, 1), null, null, 0),
+             frame_with(fragment(port, 90, 1, 1), fragment(other, 30, 1, 0), null, 0),
+             frame_with(fragment(port, 60, 1, 0), null, null, 0)};
+    keys = '{3'b110, 3'b100, -1};
+    key_case("first fragment stored, key cleared, continuation dropped", list, keys);
+
+    port = enabled_ports[41];
+    other = enabled_ports[42];
+    list = '{frame_with(fragment(port, 700, 0, 1), fragment(other, 200, 0, 2), null, 0),
+             frame_with(fragment(port, 100, 1, 2), fragment(other, 50, 1, 0), null, 0)};
+    keys = '{3'b110, 3'b100, -1};
+    key_case("first fragment stored, key cleared, continuation with the other key joined", list, keys);
+    list = '{frame_with(fragment(port, 64, 0, 2), fragment(other, 2048, 0, 1), null, 0),
+             frame_with(fragment(port, 33, 1, 3), fragment(other, 1, 1, 0), null, 0)};
+    keys = '{3'b110, 3'b000, -1};
+    key_case("both keys cleared, continuations with key index 3 and 0 joined", list, keys);
+
+    port = enabled_ports[43];
+    list = '{frame_with(fragment(port, 2049, 0, 2), null, null, 0),
+             frame_with(fragment(port, 100, 1, 2), null, null, 0),
+             frame_with(fragment(port, 80, 1, 0), null, null, 0)};
+    keys = '{3'b110, 3'b010, -1};
+    key_case("blocked context, continuation dropped by the key check", list, keys);
+
+    port = enabled_ports[44];
+    other = enabled_ports[45];
+    list = '{frame_with(fragment(port, 500, 0, 2), null, null, 0),
+             frame_with(fragment(port, 500, 0, 2), fragment(other, 20, 1, 1), null, 0),
+             frame_with(fragment(port, 200, 1, 2), fragment(other, 30, 1, 1), null, 0)};
+    keys = '{3'b110, 3'b010, 3'b110};
+    key_case("middle fragment dropped by the key check", list, keys);
+
+    // two key indices on one port in one FS frame: the dropped continuation ends its context, so the
+    // later frame leaves alone. The dropped middle fragment of the other port blocks its context, so
+    // that port's tail matches two contexts and is dropped.
+    port = enabled_ports[46];
+    other = enabled_ports[47];
+    a = '{fragment(port, 150, 1, 1), fragment(other, 100, 0, 1), fragment(port, 75, 1, 2), fragment(other, 60, 0, 2)};
+    list = '{frame_with(fragment(port, 400, 0, 1), fragment(other, 300, 0, 1), null, 0),
+             content_frame(a, 0),
+             frame_with(fragment(other, 50, 1, 2), fragment(enabled_ports[35], 50, 1, 0), null, 0)};
+    keys = '{3'b110, 3'b100, -1};
+    key_case("two key indices on one port in one FS frame", list, keys);
+
+    // the stored first fragment is discarded with its dropped tail, and the next SDU of the port leaves
+    // alone, also when its key index is marked valid again inside the FS frame
+    port = enabled_ports[20];
+    other = enabled_ports[21];
+    a = '{fragment(port, 100, 1, 1), fragment(other, 100, 1, 0), fragment(port, 150, 1, 1)};
+    list = '{frame_with(fragment(other, 60, 1, 0), fragment(port, 400, 0, 1), null, 0),
+             content_frame(a, 0)};
+    list[1].pause_word = a[2].first_word() - 1;
+    list[1].pause_cycles = 150;
+    list[1].key_change = 1;
+    list[1].key_after = 3'b110;
+    if (a[0].first_word() + 2 > list[1].pause_word)
+      error("bench: the dropped tail is not checked before the pause");
+    keys = '{3'b110, 3'b100};
+    key_case("continuation dropped, key index 1 valid again before the next SDU of the port", list, keys);
+
+    port = enabled_ports[22];
+    other = enabled_ports[23];
+    a = '{fragment(port, 100, 1, 1), fragment(other, 100, 1, 0), fragment(port, 150, 1, 2)};
+    list = '{frame_with(fragment(other, 60, 1, 0), fragment(port, 400, 0, 1), null, 0),
+             content_frame(a, 0)};
+    keys = '{3'b110, 3'b100};
+    key_case("continuation dropped, next SDU of the port with key index 2", list, keys);
+
+    // a dropped middle fragment blocks its context, so the later SDUs of the port leave alone and the
+    // tail in the next FS frame is dropped
+    port = enabled_ports[24];
+    other = enabled_ports[25];
+    a = '{fragment(port, 300, 0, 1), fragment(other, 100, 1, 0), fragment(port, 80, 1, 2), fragment(port, 60, 1, 0)};
+    list = '{frame_with(fragment(port, 500, 0, 1), null, null, 0),
+             content_frame(a, 0),
+             frame_with(fragment(port, 120, 1, 1), fragment(port, 40, 1, 0), null, 0)};
+    keys = '{3'b110, 3'b100, 3'b110};
+    key_case("middle fragment dropped, later SDUs of the port and the tail", list, keys);
+
+    // dropped first fragments take no context, so every context is free for the valid ones
+    a.delete();
+    b.delete();
+    for (int i = 0; i < CONTEXTS; i++) begin
+      a.push_back(fragment(enabled_ports[14 + i], $urandom_range(200, 1), 0, 1));
+      a.push_back(fragment(enabled_ports[36 + i], $urandom_range(200, 1), 0, 2));
+      b.push_back(fragment(enabled_ports[14 + i], $urandom_range(100, 1), 1, 1));
+      b.push_back(fragment(enabled_ports[36 + i], $urandom_range(100, 1), 1, 2'(i % 4)));
+    end
+    list = '{content_frame(a, 0), content_frame(b, 0)};
+    keys = '{3'b100, -1};
+    key_case("dropped first fragments beside twelve stored ones", list, keys);
+    set_key_valid(3'b110);
+  endtask
+
+  // A core reset alone in mid-traffic, with key 2 invalid and KEY_DROP counting. The reset is placed so
+  // that the core logic leaves it 2 ns after an apb_clk edge, and the first access has its setup phase in
+  // that apb_clk cycle and its access phase in the next.
+  task automatic key_core_reset(bit valid_first);
+    fs_frame restart;
+    realtime release_time;
+    realtime setup_edge;
+    logic [31:0] value;
+    bit slverr;
+    string what;
+    what = valid_first ? "core reset with key 2 invalid, KEY_VALID read first" : "core reset with key 2 invalid, KEY_DROP read first";
+    progress({"core_reset: ", what});
+    configure();
+    set_key_valid(3'b010);
+    set_cadence(1);
+    sync_up();
+    stream_ready = READY_SHORT_GAPS;
+    for (int i = 0; i < 3; i++)
+      send(traffic_frame(100, 4, 30, 0));
+    send(idle_frame());
+    wait_sent();
+    drain({what, ", traffic before it"});
+    expect_key_drops({what, ", before the reset"});
+    if (model.count_min[KEY_DROP] == 0)
+      error($sformatf("bench: %s: no frame was dropped before the reset", what));
+
+    for (int i = 0; i < 4; i++)
+      send(traffic_frame(100, 4, 30, 0));
+    while (send_queue.size() > 2)
+      @(posedge core_clk);
+    restart = frames.next();
+    restart.min_words = 8;
+    restart.build();
+    @(posedge apb_clk);
+    #0.1;
+    repeat (5)
+      @(posedge core_clk);
+    fork
+      begin
+        pulse_core_reset(12, restart);
+        apb_access(0, valid_first ? ADDR_KEY_VALID : counter_address(KEY_DROP), '0, value, slverr, 200);
+      end
+      begin
+        wait (!core_rst_n);
+        wait (core_rst_n);
+        wait (cycle >= reset_release_edge);
+        release_time = $realtime;
+      end
+    join
+    setup_edge = access_start - 1;
+    if (!(setup_edge <= release_time && setup_edge + APB_PERIOD > release_time))
+      error($sformatf("bench: %s: the core logic left reset at %0t, the setup phase was sampled at %0t", what, release_time, setup_edge + APB_PERIOD));
+    if (slverr || value != (valid_first ? 32'h6 : 32'h0))
+      error($sformatf("%s: the first access after it read %s 0x%08h with apb_pslverr %0d, expected 0x%0h", what,
+                      valid_first ? "KEY_VALID" : "KEY_DROP", value, slverr, valid_first ? 6 : 0));
+    expect_register(ADDR_KEY_VALID, 32'h6, {what, ": KEY_VALID"});
+    expect_register(counter_address(KEY_DROP), 0, {what, ": KEY_DROP"});
+
+    // the reset values act on the traffic after it
+    wait_core_cycles(300);
+    configure();
+    sync_up();
+    for (int i = 0; i < 3; i++)
+      send(traffic_frame(100, 4, 30, 0));
+    flush({what, ", traffic after it"});
+    if (model.count_min[KEY_DROP] != 0)
+      error($sformatf("bench: %s: the model drops frames with both keys valid", what));
+    set_key_valid(3'b100);
+    for (int i = 0; i < 3; i++)
+      send(traffic_frame(100, 4, 30, 0));
+    flush({what, ", key 1 cleared after it"});
+    expect_key_drops({what, ", key 1 cleared after it"});
+    check_counters(what);
+    check_irq_status(what);
+    set_key_valid(3'b110);
+  endtask
+
+  // frames with no key index 1, so that KEY_DROP stays where it is with key 1 invalid
+  function automatic fs_frame traffic_without_key1(int words);
+    fs_frame f;
+    f = traffic_frame(words, 4, 30, 0);
+    foreach (f.xgems[i])
+      if (f.xgems[i].key == 1)
+        f.xgems[i].key = 2;
+    f.build();
+    return f;
+  endfunction
+
+  task automatic apb_reset_pulse();
+    #1;
+    apb_rst_n = 0;
+    wait_apb_cycles(4);
+    apb_reset_quiet = 1;
+    wait_apb_cycles(3);
+    apb_reset_quiet = 0;
+    #1;
+    apb_rst_n = 1;
+  endtask
+
+  // An APB reset alone in mid-traffic leaves KEY_VALID and KEY_DROP as they are, and key drops go on
+  // being counted during it. The first access after each reset reads one of them.
+  task automatic key_apb_reset();
+    logic [31:0] value;
+    bit slverr;
+    longint count;
+    progress("apb_reset: APB reset alone with key 1 invalid and frames dropped during it");
+    set_key_valid(3'b100);
+    stream_ready = READY_SHORT_GAPS;
+    for (int i = 0; i < 6; i++)
+      send(traffic_frame(120, 4, 30, 0));
+    while (send_queue.size() > 4)
+      @(posedge core_clk);
+    @(posedge apb_clk);
+    apb_reset_pulse();
+    @(posedge apb_clk);
+    #1;
+    apb_access(0, ADDR_KEY_VALID, '0, value, slverr, 200);
+    if (slverr || value != 32'h4)
+      error($sformatf("first access after the APB reset: KEY_VALID read 0x%08h with apb_pslverr %0d, expected 0x4", value, slverr));
+    flush("APB reset with key drops");
+    expect_key_drops("APB reset with key drops");
+    if (model.count_min[KEY_DROP] == 0)
+      error("bench: no frame was dropped around the APB reset");
+
+    progress("apb_reset: APB reset alone during traffic without key index 1");
+    for (int i = 0; i < 4; i++)
+      send(traffic_without_key1(120));
+    while (send_queue.size() > 2)
+      @(posedge core_clk);
+    @(posedge apb_clk);
+    apb_reset_pulse();
+    @(posedge apb_clk);
+    #1;
+    apb_access(0, counter_address(KEY_DROP), '0, value, slverr, 200);
+    if (slverr || value != model.count_min[KEY_DROP])
+      error($sformatf("first access after the APB reset: KEY_DROP read %0d with apb_pslverr %0d, expected %0d", value, slverr, model.count_min[KEY_DROP]));
+    flush("APB reset during traffic without key index 1");
+    expect_register(ADDR_KEY_VALID, 32'h4, "KEY_VALID after the APB resets");
+    expect_key_drops("APB reset during traffic without key index 1");
+    set_key_valid(3'b110);
+  endtask
+
+  // KEY_DROP cleared while three, three and two frames a cycle are dropped: it then holds the drops of
+  // the clearing cycle and after, which is the count from some word whose check can meet the write
+  task automatic key_drop_clear();
+    fs_frame f;
+    longint value;
+    int drops[$];
+    longint remaining[$];
+    longint total;
+    longint clear_start;
+    longint clear_end;
+    bit found;
+    progress("registers: KEY_DROP cleared while frames are dropped in every cycle");
+    set_key_valid(3'b010);
+    set_cadence(0, 1);
+    f = frames.next();
+    for (int i = 0; i < 720; i++)
+      void'(add_xgem(f, enabled_ports[i % 12], $urandom_range(4, 1), 1, 2'd2));
+    f.tail_idle_bytes = 64;
+    f.build();
+    send(f);
+    while (!(sending == f && send_index > 60))
+      @(posedge core_clk);
+    write_register(counter_address(KEY_DROP), 32'hA5A5_5A5A);
+    clear_start = access_start_cycle;
+    clear_end = access_end_cycle;
+    flush("KEY_DROP cleared during drops");
+    read_counter(KEY_DROP, value);
+
+    foreach (f.words[w])
+      drops.push_back(0);
+    foreach (f.xgems[i])
+      if (f.xgems[i].port != IDLE_PORT && f.xgems[i].pli > 0 && f.xgems[i].key == 2)
+        drops[f.xgems[i].first_word()]++;
+    total = 0;
+    for (int w = drops.size() - 1; w >= 0; w--) begin
+      total += drops[w];
+      remaining.push_front(total);
+    end
+    remaining.push_back(0);
+    found = 0;
+    foreach (remaining[w])
+      if (value == remaining[w] && (w == drops.size() || f.word_cycle[w] + 32 >= clear_start) && (w == 0 || f.word_cycle[w - 1] + 1 <= clear_end))
+        found = 1;
+    if (!found || value == 0 || value == total)
+      error($sformatf("KEY_DROP cleared by a write during drops reads %0d of %0d; the clear was written from cycle %0d to %0d",
+                      value, total, clear_start, clear_end));
+    progress($sformatf("registers: KEY_DROP holds %0d of %0d drops after its clear", value, total));
+    model.count_min[KEY_DROP] = value;
+    model.count_max[KEY_DROP] = value;
+    check_counters("KEY_DROP cleared during drops");
+    check_irq_status("KEY_DROP cleared during drops");
+    set_key_valid(3'b110);
+    set_cadence(1);
+  endtask
+
+  // KEY_VALID written in the gap of the cadence before f.key_word. The bus is taken from the frame
+  // before, so that no other access delays the write out of the gap.
+  task automatic key_write_in_gap(fs_frame previous, fs_frame f);
+    while (sending != previous)
+      @(posedge core_clk);
+    key_write_at_gap(f);
+  endtask
+
+  task automatic key_write_at_gap(fs_frame f);
+    logic [31:0] unused;
+    bit slverr;
+    while (apb_busy)
+      @(posedge apb_clk);
+    apb_busy = 1;
+    while (sending != f)
+      @(posedge core_clk);
+    while (cycle < f.key_held_cycle + 24)
+      @(posedge core_clk);
+    apb_access(1, ADDR_KEY_VALID, 32'(f.key_after), unused, slverr, 600, 0, 1);
+    apb_busy = 0;
+    if (slverr)
+      error("KEY_VALID write in a decoder gap ended with apb_pslverr");
+    if (access_end_cycle + 8 > f.key_cycle)
+      error($sformatf("bench: the KEY_VALID write ended in cycle %0d, too close to the word of cycle %0d", access_end_cycle, f.key_cycle));
+  endtask
+
   // run selection and watchdog
   initial begin
     real limit_us;
