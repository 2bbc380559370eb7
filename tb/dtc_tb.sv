module dtc_tb;
  import dtc_model::*;

  localparam real APB_PERIOD = 10.0;
  localparam int BURST_WORDS = 57;
  localparam int BURST_PERIOD = 347;
  localparam logic [9:0] STALE_ONU = 10'h1A5;
  localparam logic [7:0] SPARE_ROW = 8'hA5;

  real core_period;
  real drive_delay;
  string test_name;

  logic         core_clk;
  logic         core_rst_n;
  logic         dec_valid;
  logic         dec_sof;
  logic [255:0] dec_data;
  logic         gnt_valid;
  logic         gnt_ready;
  logic [63:0]  gnt_data;
  logic         axis_tvalid;
  logic         axis_tready;
  logic [255:0] axis_tdata;
  logic [31:0]  axis_tkeep;
  logic         axis_tlast;
  logic [92:0]  axis_tuser;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dtc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dec_valid   (dec_valid),
    .dec_sof     (dec_sof),
    .dec_data    (dec_data),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_data    (gnt_data),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tdata  (axis_tdata),
    .axis_tkeep  (axis_tkeep),
    .axis_tlast  (axis_tlast),
    .axis_tuser  (axis_tuser),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dtc_reference model;
  frame_source  frames;
  sdu_source    sdus;

  // verdict
  int    error_count;
  int    error_limit;
  string first_error;
  string figures[$];

  function automatic void finish_run();
    if (grant_queued_count > 0)
      figure("grant_queued_latency_cycles", grant_queued_max);
    foreach (figures[i])
      $display("%s", figures[i]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL: %s", first_error);
    end
    $finish;
  endfunction

  function automatic void error(string text);
    if (error_count < 30)
      $display("ERROR at %0t ps, core cycle %0d: %s", $time, cycle, text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (error_count >= error_limit)
      finish_run();
  endfunction

  function automatic void progress(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void figure(string name, real value);
    figures.push_back($sformatf("FIGURE %s %0g", name, value));
  endfunction

  function automatic void model_problems();
    while (model.problems.size() > 0)
      error({"bench scenario: ", model.problems.pop_front()});
  endfunction

  // clocks and cycle count
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    drive_delay = core_period / 5;
    core_clk = 0;
    apb_clk = 0;
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin
        #(APB_PERIOD / 4);
        forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
      end
    join_none
  end

  initial cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // core reset window: edges at which outputs are discarded
  longint reset_fall_edge;
  longint reset_release_edge;
  bit     core_reset_on;

  function automatic bit core_quiet(longint edge_number);
    return core_reset_on || (edge_number >= reset_fall_edge && edge_number < reset_release_edge);
  endfunction

  function automatic bit core_must_idle(longint edge_number);
    return edge_number >= reset_fall_edge + 4 && edge_number <= reset_release_edge;
  endfunction

  // decoder input
  fs_frame send_queue[$];
  fs_frame sending;
  int      send_index;
  int      cadence_interval;
  bit      cadence_burst;
  longint  cadence_origin;
  longint  earliest_start;
  longint  words_sent;
  longint  word_cycles[$];
  bit      record_words;
  longint  reset_word_first;
  longint  reset_word_last;

  function automatic bit data_cycle(longint edge_number);
    if (cadence_burst)
      return ((edge_number - cadence_origin) % BURST_PERIOD) < BURST_WORDS;
    return ((edge_number - cadence_origin) % cadence_interval) == 0;
  endfunction

  function automatic void set_cadence(bit burst, int interval = 1);
    cadence_burst = burst;
    cadence_interval = interval;
    cadence_origin = cycle + 2;
  endfunction

  // no data cycle until the next set_cadence
  function automatic void hold_decoder();
    cadence_burst = 0;
    cadence_interval = 1 << 30;
    cadence_origin = cycle + (1 << 30);
  endfunction

  initial begin
    longint now;
    dec_valid = 0;
    dec_sof = 0;
    dec_data = '0;
    sending = null;
    send_index = 0;
    cadence_burst = 0;
    cadence_interval = 1;
    cadence_origin = 0;
    earliest_start = 0;
    words_sent = 0;
    record_words = 0;
    reset_word_first = 0;
    reset_word_last = -1;
    forever begin
      @(posedge core_clk);
      #(drive_delay);
      now = cycle + 1;
      if (now >= reset_word_first && now <= reset_word_last) begin
        dec_valid = 1;
        dec_sof = 1;
        dec_data = reset_word();
        continue;
      end
      if (sending == null && send_queue.size() > 0 && now >= earliest_start && data_cycle(now)) begin
        sending = send_queue.pop_front();
        send_index = 0;
        // words that arrive during a core reset are discarded by the design
        if (!core_quiet(now)) begin
          model.frame(sending);
          model_problems();
        end
      end
      if (sending != null && data_cycle(now)) begin
        dec_valid = 1;
        dec_sof = send_index == 0;
        dec_data = sending.words[send_index];
        sending.word_cycle.push_back(now);
        words_sent++;
        if (record_words)
          word_cycles.push_back(now);
        send_index++;
        if (send_index >= sending.received_words())
          sending = null;
      end else begin
        dec_valid = 0;
        dec_sof = 0;
        dec_data = {8{$urandom}};
      end
    end
  end

  // a one-word FS frame of the running superframe counter
  function automatic logic [255:0] reset_word();
    fs_frame f;
    f = frames.next();
    f.build();
    return f.words[0];
  endfunction

  task automatic send(fs_frame f);
    send_queue.push_back(f);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || sending != null)
      @(posedge core_clk);
  endtask

  // ready inputs
  typedef enum int {READY_HIGH, READY_LOW, READY_SHORT_GAPS, READY_LONG_GAPS} ready_e;
  ready_e stream_ready;
  ready_e grant_ready;

  function automatic bit next_ready(ready_e mode, bit current, ref int stretch);
    if (mode == READY_HIGH)
      return 1;
    if (mode == READY_LOW)
      return 0;
    if (stretch > 0) begin
      stretch--;
      return current;
    end
    if (mode == READY_SHORT_GAPS) begin
      if (current && $urandom_range(99, 0) < 3) begin
        stretch = $urandom_range(7, 0);
        return 0;
      end
      return 1;
    end
    stretch = current ? $urandom_range(300, 1) : $urandom_range(120, 1);
    return ~current;
  endfunction

  initial begin
    int stream_stretch;
    int grant_stretch;
    stream_stretch = 0;
    grant_stretch = 0;
    stream_ready = READY_HIGH;
    grant_ready = READY_HIGH;
    axis_tready = 0;
    gnt_ready = 0;
    forever begin
      @(posedge core_clk);
      #(drive_delay);
      axis_tready = next_ready(stream_ready, axis_tready, stream_stretch);
      gnt_ready = next_ready(grant_ready, gnt_ready, grant_stretch);
    end
  end

  // grant link monitor
  bit          monitors_on;
  bit          grant_pending;
  logic [63:0] grant_held;
  longint      last_grant_transfer;
  longint      grant_transfers[$];
  int          grants_seen;
  int          grants_skipped;
  int          skipped_grant_numbers[$];
  int          taken_grant_numbers[$];
  int          grant_latency_max;
  int          grant_queued_max;
  int          grant_queued_count;
  int          grant_case_max;
  bit          grant_ready_low;
  bit          grant_timing_exact;
  int          grant_idle_due;
  bit          grant_unexpected_said;

  function automatic void grant_offered(longint now);
    expected_grant head;
    longint arrival;
    longint due;
    int waiting;
    int latency;

    while (model.grants.size() > 0 && model.grants[0].optional && model.grants[0].data != gnt_data) begin
      skipped_grant_numbers.push_back(model.grants[0].number);
      void'(model.grants.pop_front());
      grants_skipped++;
    end
    if (model.grants.size() == 0) begin
      if (!grant_unexpected_said)
        error($sformatf("grant 0x%016h offered with no grant expected", gnt_data));
      grant_unexpected_said = 1;
      return;
    end
    head = model.grants[0];
    if (head.data != gnt_data)
      error($sformatf("grant %0d of FS frame %0d: expected 0x%016h, seen 0x%016h", head.number, head.frame.number, head.data, gnt_data));
    if (!head.arrived()) begin
      error($sformatf("grant %0d offered before its allocation structure was received", head.number));
      return;
    end
    arrival = head.arrival();
    waiting = 0;
    foreach (grant_transfers[i])
      if (grant_transfers[i] >= arrival)
        waiting++;
    latency = int'(now - arrival);
    due = arrival + GRANT_LATENCY;
    if (last_grant_transfer + 1 > due)
      due = last_grant_transfer + 1;
    if (grant_timing_exact && !head.optional) begin
      if (waiting < GRANT_EXACT_WAITING && now != due)
        error($sformatf("grant %0d of FS frame %0d offered in cycle %0d, the rule max(t+6, a+1) gives %0d (t %0d, a %0d, %0d waiting)",
                        head.number, head.frame.number, now, due, arrival, last_grant_transfer, waiting));
      if (waiting == 0 && latency > grant_latency_max)
        grant_latency_max = latency;
    end

    // a wait behind gnt_ready low is the controller's, so such grants are left out of the worst case
    if (!grant_ready_low && head.data == gnt_data) begin
      grant_queued_count++;
      if (latency > grant_queued_max)
        grant_queued_max = latency;
      if (latency > grant_case_max)
        grant_case_max = latency;
    end
  endfunction

  function automatic void grant_taken(longint now);
    if (model.grants.size() > 0) begin
      taken_grant_numbers.push_back(model.grants[0].number);
      void'(model.grants.pop_front());
    end
    grants_seen++;
    last_grant_transfer = now;
    grant_transfers.push_back(now);
    if (grant_transfers.size() > 256)
      void'(grant_transfers.pop_front());
  endfunction

  function automatic bit grant_waiting();
    return model.grants.size() > 0 && model.grants[0].arrived();
  endfunction

  function automatic void watch_grants();
    longint now;
    expected_grant head;
    longint due;
    now = cycle + 1;
    if (core_quiet(now)) begin
      if (core_must_idle(now) && gnt_valid)
        error("gnt_valid is high during core reset");
      grant_pending = 0;
      return;
    end
    if (grant_pending && (!gnt_valid || gnt_data != grant_held))
      error($sformatf("grant 0x%016h withdrawn or changed before its transfer", grant_held));
    if (gnt_valid && !grant_pending)
      grant_offered(now);
    if (gnt_valid && gnt_ready) begin
      grant_taken(now);
      grant_pending = 0;
    end else begin
      grant_pending = gnt_valid;
      grant_held = gnt_data;
    end

    // gnt_ready low while a grant waits marks every grant until the grant path is empty again
    if (!gnt_ready && (gnt_valid || grant_waiting()))
      grant_ready_low = 1;
    else if (!gnt_valid && !grant_waiting())
      grant_ready_low = 0;

    // with the queue macro in use a waiting grant still leaves at least every other cycle
    grant_idle_due = (gnt_valid || !gnt_ready) ? 0 : grant_idle_due;
    if (!gnt_valid && gnt_ready && model.grants.size() > 0) begin
      head = model.grants[0];
      if (!head.optional && head.arrived()) begin
        due = head.arrival() + GRANT_LATENCY;
        if (last_grant_transfer + 1 > due)
          due = last_grant_transfer + 1;
        if (now >= due)
          grant_idle_due++;
        if (grant_idle_due == 2)
          error($sformatf("grant %0d is due since cycle %0d and gnt_ready is high, but gnt_valid has been low for two cycles", head.number, due));
      end
    end
  endfunction

  // stream monitor
  bit             beat_pending;
  logic [255:0]   held_data;
  logic [31:0]    held_keep;
  logic           held_last;
  logic [92:0]    held_user;
  int             beat_index;
  bit             packet_failed;
  expected_packet current_packet;
  int             packets_seen;
  int             packets_skipped;
  int             joined_seen;
  bit             stream_unexpected_said;

  // superframe and intra-frame counter name the fragment
  function automatic bit same_fragment(stream_beat beat);
    return beat.user[92:24] == axis_tuser[92:24];
  endfunction

  function automatic string user_fields(logic [92:0] user);
    return $sformatf("port 0x%04h key %0d flags 0x%02h sfc 0x%013h ifc %0d", user[15:0], user[17:16], user[23:18], user[74:24], user[92:75]);
  endfunction

  function automatic void beat_taken();
    stream_beat beat;
    if (beat_index == 0) begin
      while (model.packets.size() > 0 && model.packets[0].optional && !same_fragment(model.packets[0].beats[0])) begin
        void'(model.packets.pop_front());
        packets_skipped++;
      end
      if (model.packets.size() == 0) begin
        error($sformatf("beat with no packet expected: %s keep 0x%08h last %0d", user_fields(axis_tuser), axis_tkeep, axis_tlast));
        return;
      end
      current_packet = model.packets[0];
      packet_failed = 0;
    end
    beat = current_packet.beats[beat_index];
    if (!packet_failed && (beat.user != axis_tuser || beat.keep != axis_tkeep || beat.data != axis_tdata || beat.last != axis_tlast)) begin
      packet_failed = 1;
      error($sformatf("%s, beat %0d of %0d: expected %s keep 0x%08h last %0d data 0x%064h, seen %s keep 0x%08h last %0d data 0x%064h",
                      current_packet.name, beat_index, current_packet.beats.size(), user_fields(beat.user), beat.keep, beat.last, beat.data,
                      user_fields(axis_tuser), axis_tkeep, axis_tlast, axis_tdata));
    end
    beat_index++;
    if (axis_tlast || beat_index >= current_packet.beats.size()) begin
      void'(model.packets.pop_front());
      packets_seen += axis_tlast;
      joined_seen += axis_tlast && current_packet.joined;
      if (axis_tlast && current_packet.joined)
        model.joined_sent(current_packet.context_index);
      beat_index = 0;
      current_packet = null;
    end
  endfunction

  function automatic void watch_stream();
    longint now;
    now = cycle + 1;
    if (core_quiet(now)) begin
      if (core_must_idle(now) && axis_tvalid)
        error("axis_tvalid is high during core reset");
      beat_pending = 0;
      beat_index = 0;
      current_packet = null;
      return;
    end
    if (beat_pending && (!axis_tvalid || axis_tdata != held_data || axis_tkeep != held_keep || axis_tlast != held_last || axis_tuser != held_user))
      error("a stream beat was withdrawn or changed before its transfer");
    if (axis_tvalid && beat_index == 0 && model.packets.size() == 0 && !stream_unexpected_said) begin
      error($sformatf("axis_tvalid is high with no packet expected: %s", user_fields(axis_tuser)));
      stream_unexpected_said = 1;
    end
    if (axis_tvalid && axis_tready) begin
      beat_taken();
      beat_pending = 0;
    end else begin
      beat_pending = axis_tvalid;
      held_data = axis_tdata;
      held_keep = axis_tkeep;
      held_last = axis_tlast;
      held_user = axis_tuser;
    end
  endfunction

  // apb reset window, by apb_clk edges
  bit  apb_reset_quiet;

  always @(negedge core_clk)
    if (monitors_on) begin
      watch_grants();
      watch_stream();
    end

  always @(negedge apb_clk)
    if (monitors_on && apb_reset_quiet && (apb_pready || irq))
      error($sformatf("apb_pready %0d and irq %0d must be low during the APB reset", apb_pready, irq));

  // APB master
  bit     apb_busy;
  realtime access_start;
  realtime access_phase;
  realtime access_end;

  // with phase_after set, the access phase is first sampled at the first apb_clk edge after that time
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input int limit = 600, input realtime phase_after = 0);
    int waited;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    @(posedge apb_clk);
    while ($realtime + 2 * APB_PERIOD <= phase_after)
      @(posedge apb_clk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    access_start = $realtime;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    access_phase = $realtime - 1 + APB_PERIOD;
    waited = 0;
    rdata = '0;
    slverr = 1;
    forever begin
      @(negedge apb_clk);
      if (!apb_rst_n) begin
        slverr = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waited++;
      if (waited > limit) begin
        error($sformatf("APB %s of 0x%03h: apb_pready low for %0d apb_clk cycles", write ? "write" : "read", address, limit));
        break;
      end
    end
    @(posedge apb_clk);
    access_end = $realtime;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit slverr;
    apb_access(1, address, value, unused, slverr);
    if (slverr)
      error($sformatf("APB write of 0x%08h to 0x%03h ended with apb_pslverr", value, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit slverr;
    apb_access(0, address, '0, value, slverr);
    if (slverr)
      error($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      error($sformatf("%s (0x%03h): expected 0x%08h, read 0x%08h", what, address, expected & mask, value & mask));
  endtask

  task automatic expect_slverr(bit write, logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] rdata;
    bit slverr;
    apb_access(write, address, value, rdata, slverr);
    if (!slverr)
      error($sformatf("%s: APB %s of 0x%03h completed without apb_pslverr", what, write ? "write" : "read", address));
  endtask

  // accesses with no idle cycle between them: each setup phase starts at the edge that completes the previous access
  task automatic apb_back_to_back(input bit write[$], input logic [11:0] address[$], input logic [31:0] wdata[$],
                                  output logic [31:0] rdata[$], output bit slverr[$]);
    int waited;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    rdata.delete();
    slverr.delete();
    @(posedge apb_clk);
    foreach (address[i]) begin
      #1;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write[i];
      apb_paddr = address[i];
      apb_pwdata = wdata[i];
      @(posedge apb_clk);
      #1;
      apb_penable = 1;
      waited = 0;
      forever begin
        @(negedge apb_clk);
        if (apb_pready)
          break;
        waited++;
        if (waited > 600) begin
          error($sformatf("APB access %0d of a back-to-back sequence: apb_pready low for 600 apb_clk cycles", i));
          break;
        end
      end
      rdata.push_back(apb_prdata);
      slverr.push_back(apb_pslverr);
      @(posedge apb_clk);
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
  endtask

  // configuration, mirrored into the model
  logic [13:0] own_alloc[16];
  logic [15:0] enabled_ports[$];
  logic [15:0] disabled_ports[$];
  logic [9:0]  own_onu;

  task automatic set_onu_id(logic [9:0] value);
    write_register(ADDR_ONU_ID, 32'(value));
    model.onu_id = value;
  endtask

  task automatic set_alloc(int index, logic [13:0] id, bit valid);
    write_register(ADDR_ALLOC_ID + 12'(4 * index), {valid, 17'b0, id});
    model.alloc_id[index] = id;
    model.alloc_valid[index] = valid;
  endtask

  task automatic write_row(int row);
    logic [255:0] bits;
    bits = model.bitmap_row(row);
    for (int k = 0; k < 8; k++)
      write_register(ADDR_BITMAP_DATA + 12'(4 * k), bits[32 * k +: 32]);
    write_register(ADDR_BITMAP_CMD, 32'(row) | 32'h100);
  endtask

  task automatic check_row(int row);
    logic [255:0] bits;
    logic [31:0] value;
    bits = model.bitmap_row(row);
    write_register(ADDR_BITMAP_CMD, 32'(row) | 32'h200);
    for (int k = 0; k < 8; k++) begin
      read_register(ADDR_BITMAP_DATA + 12'(4 * k), value);
      if (value != bits[32 * k +: 32])
        error($sformatf("bitmap row 0x%02h word %0d read back 0x%08h, written 0x%08h", row, k, value, bits[32 * k +: 32]));
    end
  endtask

  // ONU_ID, the bitmap data words, BITMAP_CMD and SFC, then a row written from the data words as they stand
  task automatic check_held_registers(string what, logic [9:0] onu, logic [255:0] words, logic [7:0] command_row, logic [7:0] row);
    expect_register(ADDR_ONU_ID, 32'(onu), {what, ": ONU_ID"});
    for (int k = 0; k < 8; k++)
      expect_register(ADDR_BITMAP_DATA + 12'(4 * k), words[32 * k +: 32], $sformatf("%s: BITMAP_DATA %0d", what, k));
    expect_register(ADDR_BITMAP_CMD, 32'(command_row), {what, ": BITMAP_CMD"});
    expect_register(ADDR_SFC, 32'(model.local_sfc), {what, ": SFC"});

    for (int b = 0; b < 256; b++)
      model.port_enabled[256 * int'(row) + b] = words[b];
    write_register(ADDR_BITMAP_CMD, 32'h100 | 32'(row));
    check_row(int'(row));
  endtask

  task automatic set_port(logic [15:0] port, bit enabled);
    model.port_enabled[port] = enabled;
    write_row(int'(port[15:8]));
  endtask

  function automatic bit listed(logic [15:0] port, logic [15:0] list[$]);
    foreach (list[i])
      if (list[i] == port)
        return 1;
    return 0;
  endfunction

  function automatic logic [15:0] fresh_port(int row);
    logic [15:0] port;
    do
      port = {8'(row), 8'($urandom)};
    while (listed(port, enabled_ports) || listed(port, disabled_ports));
    return port;
  endfunction

  function automatic bit own(logic [13:0] id, int count = 16);
    for (int i = 0; i < count; i++)
      if (own_alloc[i] == id)
        return 1;
    return 0;
  endfunction

  // ports come from three rows, so that rows hold both set and clear bits
  function automatic void choose_ports(int enabled_count, int disabled_count);
    int rows[3] = '{8'h01, 8'h5A, 8'hC3};
    enabled_ports.delete();
    disabled_ports.delete();
    for (int i = 0; i < enabled_count; i++)
      enabled_ports.push_back(fresh_port(rows[i % 3]));
    for (int i = 0; i < disabled_count; i++)
      disabled_ports.push_back(fresh_port(rows[i % 3]));
    sdus.enabled = enabled_ports;
    sdus.disabled = disabled_ports;
  endfunction

  task automatic program_bitmap();
    bit rows[256];
    foreach (enabled_ports[i]) begin
      model.port_enabled[enabled_ports[i]] = 1;
      rows[enabled_ports[i][15:8]] = 1;
    end
    foreach (disabled_ports[i])
      rows[disabled_ports[i][15:8]] = 1;
    foreach (rows[r])
      if (rows[r])
        write_row(r);
  endtask

  task automatic configure();
    write_register(ADDR_IRQ_ENABLE, 32'h3F);
    set_onu_id(own_onu);
    for (int i = 0; i < 16; i++)
      set_alloc(i, own_alloc[i], 1);
    program_bitmap();
  endtask

  function automatic logic [13:0] other_alloc();
    logic [13:0] id;
    do
      id = 14'($urandom);
    while (own(id));
    return id;
  endfunction

  function automatic logic [9:0] other_onu();
    logic [9:0] id;
    do
      id = 10'($urandom);
    while (id == own_onu || id == BROADCAST_ONU);
    return id;
  endfunction

  // resets
  // with direct set, test_mode is high and the pin acts at once, without the synchronizer
  // with sof_words set, every word from the edge that samples the pin low until the logic runs has dec_sof
  task automatic pulse_core_reset(int cycles, fs_frame restart = null, bit direct = 0, bit sof_words = 0);
    @(posedge core_clk);
    #(drive_delay / 2);
    if (sof_words) begin
      reset_word_first = cycle + 1;
      reset_word_last = cycle + cycles + (direct ? 0 : 3);
    end
    #(drive_delay / 2);
    core_rst_n = 0;
    reset_fall_edge = cycle + 1;
    reset_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    model.reset();
    model.clear_bitmap();
    packets_seen = 0;
    joined_seen = 0;
    grants_seen = 0;
    repeat (cycles)
      @(posedge core_clk);
    // ahead of the decoder process in this step
    #(drive_delay / 2);
    if (restart != null) begin
      send_queue.delete();
      sending = null;
      send_queue.push_back(restart);
      earliest_start = cycle + 4;
    end
    #(drive_delay / 2);
    core_rst_n = 1;
    // sampled high at the next edge, where the logic runs when direct, else from the third edge after it
    reset_release_edge = cycle + (direct ? 1 : 4);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_apb_cycles(int cycles);
    repeat (cycles)
      @(posedge apb_clk);
  endtask

  task automatic start_up();
    own_onu = 10'($urandom_range(1000, 1));
    if (own_onu == STALE_ONU)
      own_onu++;
    foreach (own_alloc[i]) begin
      logic [13:0] id;
      do
        id = 14'($urandom);
      while (own(id, i));
      own_alloc[i] = id;
    end
    choose_ports(12, 4);

    core_rst_n = 0;
    apb_rst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_reset_on = 1;
    reset_fall_edge = 0;
    reset_release_edge = 0;
    wait_core_cycles(40);
    #(drive_delay);
    core_rst_n = 1;
    apb_rst_n = 1;
    reset_release_edge = cycle + 4;
    core_reset_on = 0;
    wait_core_cycles(4);
    monitors_on = 1;
    wait_apb_cycles(3);
  endtask

  // frames

  function automatic fs_frame traffic_frame(int words, int allocs, int own_percent, int messages, int kept_percent = 40);
    fs_frame f;
    alloc_structure s;
    f = frames.next();
    for (int i = 0; i < allocs; i++) begin
      s = new(($urandom_range(99, 0) < own_percent) ? own_alloc[$urandom_range(15, 0)] : other_alloc());
      if (i % 2)
        f.part2.push_back(s);
      else
        f.part1.push_back(s);
    end
    for (int i = 0; i < messages; i++) begin
      ploam_message m;
      int roll = $urandom_range(99, 0);
      m = new(roll < kept_percent / 2 ? own_onu : roll < kept_percent ? BROADCAST_ONU : other_onu());
      f.ploams.push_back(m);
    end
    sdus.fill(f, 32 * words - f.overhead_bytes());
    f.min_words = words;
    f.build();
    return f;
  endfunction

  function automatic fs_frame idle_frame(int words = 8);
    fs_frame f;
    f = frames.next();
    f.min_words = words;
    f.build();
    return f;
  endfunction

  function automatic void align_to(fs_frame f, int lane);
    int here;
    int gap;
    xgem_frame idle;
    here = (f.overhead_bytes() + f.payload_used()) % 32 / 4;
    gap = 4 * ((lane - here + 8) % 8);
    if (gap < 8)
      gap += 32;
    idle = new(IDLE_PORT, gap - 8);
    f.xgems.push_back(idle);
  endfunction

  function automatic xgem_frame add_xgem(fs_frame f, logic [15:0] port, int pli, bit lf = 1, logic [1:0] key = 1);
    xgem_frame x = new(port, pli, lf, key);
    f.xgems.push_back(x);
    return x;
  endfunction

  // extra SDUs use ports 0 to 3, which the reassembly cases leave alone
  function automatic fs_frame content_frame(xgem_frame list[$], int extra_sdus = 3);
    fs_frame f;
    f = frames.next();
    foreach (list[i])
      f.xgems.push_back(list[i]);
    for (int i = 0; i < extra_sdus; i++)
      void'(add_xgem(f, enabled_ports[$urandom_range(3, 0)], $urandom_range(300, 1), 1, 2'($urandom_range(2, 0))));
    f.tail_idle_bytes = 64;
    f.build();
    return f;
  endfunction

  function automatic fs_frame frame_with(xgem_frame first = null, xgem_frame second = null, xgem_frame third = null, int extra_sdus = 3);
    xgem_frame list[$];
    if (first != null)
      list.push_back(first);
    if (second != null)
      list.push_back(second);
    if (third != null)
      list.push_back(third);
    return content_frame(list, extra_sdus);
  endfunction

  function automatic void may_drop(fs_frame f);
    foreach (f.xgems[i])
      if (f.xgems[i].lf && f.xgems[i].port != IDLE_PORT)
        f.xgems[i].admission = ADMIT_OR_DROP;
  endfunction

  int     room_skipped;
  longint room_ring;
  longint room_desc;

  task automatic room_drops_begin();
    room_skipped = packets_skipped;
    read_counter(DROP_RING, room_ring);
    read_counter(DROP_DESC, room_desc);
  endtask

  // every packet that did not leave was counted as dropped for room
  task automatic room_drops_end(string what);
    longint ring;
    longint desc;
    read_counter(DROP_RING, ring);
    read_counter(DROP_DESC, desc);
    if (ring + desc - room_ring - room_desc != packets_skipped - room_skipped)
      error($sformatf("%s: %0d packets did not leave, DROP_RING rose by %0d and DROP_DESC by %0d",
                      what, packets_skipped - room_skipped, ring - room_ring, desc - room_desc));
    progress($sformatf("%s: %0d packets dropped for room (DROP_RING +%0d, DROP_DESC +%0d)", what, packets_skipped - room_skipped,
                       ring - room_ring, desc - room_desc));
    model.count_min[DROP_RING] = ring;
    model.count_max[DROP_RING] = ring;
    model.count_min[DROP_DESC] = desc;
    model.count_max[DROP_DESC] = desc;
    if (packets_skipped > room_skipped)
      model.flag(IRQ_XGEM_DROPPED);
  endtask

  task automatic sync_up();
    send(idle_frame());
    send(idle_frame());
    send(idle_frame());
    wait_sent();
  endtask

  // every expected output arrives, then egress settles
  task automatic drain(string what, int limit = 40000);
    int waited;
    int quiet;
    bit mandatory;
    waited = 0;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      mandatory = 0;
      foreach (model.packets[i])
        mandatory |= !model.packets[i].optional;
      foreach (model.grants[i])
        mandatory |= !model.grants[i].optional;
      quiet = (mandatory || beat_index != 0 || axis_tvalid || gnt_valid || send_queue.size() > 0 || sending != null) ? 0 : quiet + 1;
      waited++;
      if (waited > limit) begin
        if (model.packets.size() > 0)
          error($sformatf("%s: %0d packets missing, the first: %s", what, model.packets.size(), model.packets[0].name));
        if (model.grants.size() > 0)
          error($sformatf("%s: %0d grants missing, the first: %0d of FS frame %0d", what, model.grants.size(),
                          model.grants[0].number, model.grants[0].frame.number));
        break;
      end
    end
    packets_skipped += model.packets.size();
    model.packets.delete();
    foreach (model.grants[i])
      skipped_grant_numbers.push_back(model.grants[i].number);
    grants_skipped += model.grants.size();
    model.grants.delete();
    model.settle();
  endtask

  // the last frame ends at the next dec_sof
  task automatic flush(string what);
    send(idle_frame());
    wait_sent();
    drain(what);
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    longint low;
    longint high;
    for (int c = 0; c < int'(COUNTER_COUNT); c++) begin
      counter_e counter = counter_e'(c);
      read_register(counter_address(counter), value);
      low = model.count_min[c];
      high = model.count_max[c];
      if (counter == PACKETS) begin
        low = packets_seen;
        high = packets_seen;
      end
      if (counter == JOINED) begin
        low = joined_seen;
        high = joined_seen;
      end
      if (counter == GRANTS) begin
        low = grants_seen;
        high = grants_seen;
      end
      if (value < low || value > high) begin
        if (low == high)
          error($sformatf("%s: counter %s reads %0d, expected %0d", when, counter.name(), value, low));
        else
          error($sformatf("%s: counter %s reads %0d, expected %0d to %0d", when, counter.name(), value, low, high));
      end
    end
  endtask

  task automatic read_counter(counter_e counter, output longint value);
    logic [31:0] word;
    read_register(counter_address(counter), word);
    value = word;
  endtask

  task automatic check_irq_status(string when);
    expect_register(ADDR_IRQ_STATUS, 32'(model.irq_status), {when, ": IRQ_STATUS"});
  endtask

  task automatic check_irq_pin(bit expected, string when);
    wait_apb_cycles(6);
    if (irq !== expected)
      error($sformatf("%s: irq is %0d, expected %0d", when, irq, expected));
  endtask

  task automatic read_ploam_message(string when);
    ploam_message expected;
    logic [31:0] value;
    logic [31:0] want;
    bit slverr;
    if (model.ploam_queue.size() == 0) begin
      error($sformatf("%s: no PLOAM message left to read", when));
      return;
    end
    expected = model.ploam_pop();
    for (int k = 0; k < 12; k++) begin
      apb_access(0, ADDR_PLOAM_DATA, '0, value, slverr);
      want = (k % 2) ? expected.entries[k / 2][31:0] : expected.entries[k / 2][63:32];
      if (slverr)
        error($sformatf("%s: PLOAM_DATA read %0d of a waiting message ended with apb_pslverr", when, k));
      else if (value != want)
        error($sformatf("%s: PLOAM_DATA read %0d of ONU-ID 0x%03h: expected 0x%08h, read 0x%08h", when, k, expected.onu_id(), want, value));
    end
  endtask

  task automatic read_all_ploam(string when);
    expect_register(ADDR_PLOAM_COUNT, 32'(model.ploam_waiting), {when, ": PLOAM_COUNT"}, 32'h1F);
    while (model.ploam_queue.size() > 0)
      read_ploam_message(when);
    expect_register(ADDR_PLOAM_COUNT, 32'd0, {when, ": PLOAM_COUNT after reading"}, 32'h1F);
  endtask

  // a processed FS frame with a PLOAM message for STALE_ONU, which ONU_ID does not hold
  task automatic stale_onu_message(string what);
    fs_frame f;
    ploam_message message;
    int waiting;
    if (model.onu_id == STALE_ONU)
      error($sformatf("bench: %s, but ONU_ID is 0x%03h", what, STALE_ONU));
    while (!(model.sync_state != HUNT && frames.counter == model.local_sfc + 1)) begin
      send(idle_frame());
      wait_sent();
    end
    waiting = model.ploam_waiting;

    f = frames.next();
    message = new(STALE_ONU);
    f.ploams.push_back(message);
    f.min_words = 8;
    f.build();
    send(f);
    wait_sent();
    if (model.sync_state != SYNC || model.ploam_waiting != waiting)
      error($sformatf("bench: %s, but the model did not process the message for ONU-ID 0x%03h as one to filter", what, STALE_ONU));
    wait_core_cycles(100);
    expect_register(ADDR_PLOAM_COUNT, 32'(model.ploam_waiting), $sformatf("%s: PLOAM_COUNT after a message for ONU-ID 0x%03h", what, STALE_ONU), 32'h1F);
  endtask

  task automatic expect_status(int state, string when);
    expect_register(ADDR_STATUS, 32'(state), {when, ": STATUS sync state"}, 32'h3);
  endtask

  // workload: the decoder cadence with a realistic mix
  task automatic test_workload();
    int bursts;
    longint first;
    longint counted;
    bit ploam_done;
    start_up();
    configure();
    set_cadence(1);
    sync_up();
    stream_ready = READY_SHORT_GAPS;
    grant_ready = READY_SHORT_GAPS;
    grant_timing_exact = 1;
    progress("workload: 24 FS frames at 57 words every 347 cycles");

    for (int i = 0; i < 24; i++)
      send(traffic_frame($urandom_range(190, 110), $urandom_range(16, 4), 30, $urandom_range(2, 0), 30));
    send(idle_frame());
    word_cycles.delete();
    record_words = 1;

    ploam_done = 0;
    fork
      begin
        wait_sent();
        ploam_done = 1;
      end
      while (!ploam_done || model.ploam_queue.size() > 0) begin
        logic [31:0] waiting;
        wait_apb_cycles(20);
        read_register(ADDR_PLOAM_COUNT, waiting);
        if (waiting[4:0] != 0)
          read_ploam_message("workload");
      end
    join
    record_words = 0;
    drain("workload");

    check_counters("workload");
    foreach (model.count_max[c]) begin
      counter_e counter = counter_e'(c);
      if (counter inside {GRANT_DROP, PLOAM_DROP, DROP_RING, DROP_DESC, DROP_CUT, FRAG_DROP, XGEM_BAD} && model.count_max[c] != 0)
        error($sformatf("workload: the model expects %s to move", counter.name()));
    end
    check_irq_status("workload");
    progress($sformatf("workload: %0d packets, %0d joined, %0d grants", packets_seen, joined_seen, grants_seen));

    // whole bursts from the first traffic word
    first = word_cycles[0];
    bursts = int'((word_cycles[$] - first + 1) / BURST_PERIOD);
    counted = 0;
    foreach (word_cycles[i])
      if (word_cycles[i] < first + bursts * BURST_PERIOD)
        counted++;
    if (error_count == 0 && bursts > 0)
      figure("line_gbps", real'(counted) * 256.0 / (real'(bursts) * BURST_PERIOD * core_period));
    else
      figure("line_gbps", 0);
    figure("cycles", real'(cycle));
  endtask

  // grant runs, then a full grant path
  function automatic void add_allocs(fs_frame f, int own, int others, bit second_part);
    alloc_structure s;
    for (int i = 0; i < own + others; i++) begin
      s = new(i < own ? own_alloc[$urandom_range(15, 0)] : other_alloc());
      if (second_part)
        f.part2.push_back(s);
      else
        f.part1.push_back(s);
    end
  endfunction

  task automatic grant_runs(string what);
    fs_frame f;
    int runs[4] = '{1, 4, 5, 16};
    f = frames.next();
    // part 1 starts at slot 2, and each run is tried at every slot of a word
    foreach (runs[r])
      for (int alignment = 0; alignment < 4; alignment++) begin
        while ((2 + f.part1.size()) % 4 != alignment)
          add_allocs(f, 0, 1, 0);
        add_allocs(f, runs[r], 0, 0);
        add_allocs(f, 0, 4 * runs[r] + 28, 0);
      end
    add_allocs(f, 0, 3, 1);
    add_allocs(f, 4, 40, 1);
    add_allocs(f, 16, 8, 1);
    f.build();
    send(f);
    send(idle_frame());
    wait_sent();
    drain(what);
  endtask

  // own structures back to back from an empty grant path, with gnt_ready high
  task automatic grant_burst(string what, int first_part, int second_part);
    fs_frame f;
    progress({"grants: ", what});
    f = frames.next();
    // part 1 starts at slot 2, so two other structures put a lone part 1 at the start of a word
    if (second_part == 0)
      add_allocs(f, 0, 2, 0);
    add_allocs(f, first_part, 0, 0);
    add_allocs(f, second_part, 0, 1);
    f.build();
    grant_case_max = 0;
    send(f);
    send(idle_frame());
    wait_sent();
    drain(what);
    progress($sformatf("grants: %s: longest latency %0d cycles", what, grant_case_max));
  endtask

  task automatic test_grants();
    fs_frame f;
    alloc_structure s;
    int offered;
    int capacity;
    longint dropped;
    int held[6] = '{29, 30, 31, 34, 60, 120};
    start_up();
    configure();
    set_cadence(0, 1);
    sync_up();
    grant_timing_exact = 1;
    grant_ready = READY_HIGH;
    progress("grants: runs of 1, 4, 5 and 16 own structures");
    grant_runs("grant runs");
    grant_burst("four words of four own structures", 16, 0);
    grant_burst("32 own structures in both BWmap parts", 16, 16);

    progress("grants: gnt_ready low until the grant path is full");
    grant_timing_exact = 0;
    grant_ready = READY_LOW;
    f = frames.next();
    offered = 220;
    for (int i = 0; i < 4 * offered; i++) begin
      s = new((i % 4 == 0) ? own_alloc[$urandom_range(15, 0)] : other_alloc());
      f.part1.push_back(s);
    end
    f.min_words = 240;
    f.build();
    send(f);
    send(idle_frame());
    wait_sent();
    begin
      int first = model.grants.size() > 0 ? model.grants[0].number : 0;
      foreach (model.grants[i])
        model.grants[i].optional = model.grants[i].number >= first + 32 + 128 + 4;
    end
    wait_core_cycles(400);
    grants_skipped = 0;
    skipped_grant_numbers.delete();
    taken_grant_numbers.delete();
    grant_ready = READY_HIGH;
    drain("grant path full");
    capacity = offered - grants_skipped;
    progress($sformatf("grants: %0d of %0d grants held with gnt_ready low", capacity, offered));
    foreach (skipped_grant_numbers[i])
      foreach (taken_grant_numbers[k])
        if (taken_grant_numbers[k] > skipped_grant_numbers[i])
          error($sformatf("grant %0d was dropped but the later grant %0d was sent", skipped_grant_numbers[i], taken_grant_numbers[k]));
    if (capacity < 32 + 128 + 4)
      error($sformatf("only %0d grants were held, staging, queue and FIFO hold %0d", capacity, 32 + 128 + 4));
    for (int i = 1; i < taken_grant_numbers.size(); i++)
      if (taken_grant_numbers[i] != taken_grant_numbers[i - 1] + 1)
        error($sformatf("grant %0d followed grant %0d", taken_grant_numbers[i], taken_grant_numbers[i - 1]));
    model.count(GRANT_DROP, grants_skipped);
    if (grants_skipped > 0)
      model.flag(IRQ_GRANT_DROPPED);
    read_counter(GRANT_DROP, dropped);
    if (dropped != grants_skipped)
      error($sformatf("GRANT_DROP reads %0d, %0d grants were dropped", dropped, grants_skipped));

    // one grant a word, so that staging never overflows and the macro takes what staging can not hold.
    // grants keep arriving while the macro still holds older ones. the macro read that refills the output
    // FIFO goes first, so staging may fill up and drop some of the new grants, but the rest must follow the
    // held ones in order. the exact rule is back once the macro is empty.
    progress("grants: new grants while the queue macro drains");
    foreach (held[h]) begin
      grant_timing_exact = 0;
      grant_ready = READY_LOW;
      f = frames.next();
      for (int k = 0; k < held[h]; k++)
        add_allocs(f, 1, 3, 0);
      f.build();
      send(f);
      wait_sent();
      wait_core_cycles(20);
      f = frames.next();
      for (int k = 0; k < 40; k++)
        add_allocs(f, 1, 11, 0);
      f.build();
      grants_skipped = 0;
      skipped_grant_numbers.delete();
      grant_ready = READY_HIGH;
      send(f);
      send(idle_frame());
      while (sending != f)
        @(posedge core_clk);
      foreach (model.grants[i])
        if (model.grants[i].frame == f)
          model.grants[i].optional = 1;
      wait_sent();
      drain($sformatf("%0d grants held, then one grant every third word", held[h]));
      progress($sformatf("grants: %0d held, %0d of the 40 that followed were dropped", held[h], grants_skipped));
      model.count(GRANT_DROP, grants_skipped);
      if (grants_skipped > 0)
        model.flag(IRQ_GRANT_DROPPED);
      read_counter(GRANT_DROP, dropped);
      if (dropped != model.count_min[GRANT_DROP])
        error($sformatf("%0d grants held: GRANT_DROP reads %0d, %0d grants were dropped in all", held[h], dropped, model.count_min[GRANT_DROP]));

      grant_timing_exact = 1;
      f = frames.next();
      add_allocs(f, 0, 1 + h % 4, 0);
      add_allocs(f, 1, 0, 0);
      add_allocs(f, 0, 30, 0);
      add_allocs(f, 4, 0, 0);
      add_allocs(f, 0, 30, 0);
      f.build();
      send(f);
      send(idle_frame());
      wait_sent();
      drain("grants after the queue macro emptied");
    end

    progress("grants: runs again after the queue drained");
    grant_timing_exact = 1;
    grant_runs("grant runs after the drain");
    check_counters("grants");
    check_irq_status("grants");

    // clear of a counter that holds drops
    if (model.count_min[GRANT_DROP] == 0)
      error("bench: no grant was dropped before the clear of GRANT_DROP");
    write_register(counter_address(GRANT_DROP), 32'h0);
    model.clear_counter(GRANT_DROP);
    expect_register(counter_address(GRANT_DROP), 0, "GRANT_DROP after a write");
    figure("grant_latency_cycles", grant_latency_max);
    figure("cycles", real'(cycle));
  endtask

  // delineation at one word a cycle
  function automatic fs_frame header_frame(int variant);
    fs_frame f;
    logic [15:0] port;
    int roll;
    f = frames.next();
    // four headers in one word, at even and odd lanes
    for (int lane = 0; lane < 2; lane++) begin
      align_to(f, lane);
      void'(add_xgem(f, IDLE_PORT, 0, 1, 0));
      void'(add_xgem(f, disabled_ports[variant % 4], 0));
      void'(add_xgem(f, IDLE_PORT, 0, 1, 0));
      void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(40, 1)));
      align_to(f, lane);
      void'(add_xgem(f, disabled_ports[(variant + 1) % 4], 0));
      void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], 4));
      void'(add_xgem(f, disabled_ports[(variant + 2) % 4], 0));
      void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(9, 1)));
    end
    // every start lane and every exit offset
    for (int lane = 0; lane < 8; lane++) begin
      align_to(f, lane);
      for (int exit = 0; exit < 8; exit++)
        void'(add_xgem(f, (exit + lane) % 3 ? disabled_ports[exit % 4] : enabled_ports[$urandom_range(11, 0)],
                       4 * exit + 32 * $urandom_range(2, 0) + $urandom_range(3, 0) + 1, 1, 2'($urandom_range(2, 0))));
    end
    // random small and odd sizes
    for (int i = 0; i < 60; i++) begin
      roll = $urandom_range(99, 0);
      port = roll < 20 ? enabled_ports[$urandom_range(11, 0)] : roll < 75 ? disabled_ports[$urandom_range(3, 0)] : IDLE_PORT;
      void'(add_xgem(f, port, (port == IDLE_PORT || roll >= 60) ? 4 * $urandom_range(3, 0) : $urandom_range(70, 1), 1,
                     port == IDLE_PORT ? 2'd0 : 2'($urandom_range(2, 0))));
      if (i % 20 == 19)
        void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(1500, 600)));
    end
    // long frames
    if (variant % 2 == 0)
      void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(9000, 2000)));
    else
      void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], 16383));
    // the egress sends about one short packet in two cycles, so short frames can overflow the descriptor queue
    may_drop(f);
    f.build();
    return f;
  endfunction

  task automatic test_headers();
    int interval;
    int errors_before;
    bit kept_up;
    start_up();
    configure();
    foreach (disabled_ports[i])
      if (disabled_ports[i] == 0)
        error("bench: a disabled port is zero");
    kept_up = 0;
    for (interval = 1; interval <= 4 && !kept_up; interval++) begin
      if (interval > 1) begin
        progress($sformatf("headers: again with a word every %0d cycles", interval));
        pulse_core_reset(10);
        wait_core_cycles(10);
        configure();
      end
      error_limit = 100000;
      errors_before = error_count;
      set_cadence(0, 1);
      sync_up();
      set_cadence(0, interval);
      progress($sformatf("headers: 6 FS frames with dec_valid every %0d cycles", interval));
      room_drops_begin();
      for (int v = 0; v < 6; v++)
        send(header_frame(v));
      send(idle_frame());
      wait_sent();
      drain("headers");
      room_drops_end("headers");
      check_counters("headers");
      kept_up = error_count == errors_before;
    end
    error_limit = 30;
    if (kept_up)
      figure("header_recurrence_cycles", interval - 1);
    if (kept_up && interval - 1 > 1)
      error($sformatf("delineation needed a word interval of %0d cycles", interval - 1));
    figure("cycles", real'(cycle));
  endtask

  // PLOAM filter, staging and queue
  function automatic fs_frame ploam_frame(int structures, logic [9:0] ids[$]);
    fs_frame f;
    ploam_message m;
    f = frames.next();
    add_allocs(f, 0, structures, 0);
    foreach (ids[i]) begin
      m = new(ids[i]);
      f.ploams.push_back(m);
    end
    sdus.fill(f, 32 * 40 - f.overhead_bytes());
    f.min_words = 40;
    f.build();
    return f;
  endfunction

  task automatic test_ploam();
    logic [9:0] ids[$];
    logic [31:0] value;
    bit slverr;
    start_up();
    configure();
    set_cadence(0, 1);
    sync_up();

    progress("ploam: ONU-ID filter");
    ids = '{own_onu, other_onu(), BROADCAST_ONU, other_onu(), own_onu};
    send(ploam_frame(3, ids));
    ids = '{other_onu(), other_onu()};
    send(ploam_frame(2, ids));
    send(idle_frame());
    wait_sent();
    wait_core_cycles(100);
    read_all_ploam("ploam filter");

    progress("ploam: six kept messages back to back, at two slot alignments");
    for (int structures = 2; structures <= 4; structures += 2) begin
      ids = '{own_onu, BROADCAST_ONU, own_onu, own_onu, BROADCAST_ONU, own_onu};
      send(ploam_frame(structures, ids));
      send(idle_frame());
      wait_sent();
      wait_core_cycles(100);
      progress($sformatf("ploam: %0d messages kept and %0d dropped so far", model.count_min[PLOAM_KEPT], model.count_min[PLOAM_DROP]));
      read_all_ploam("ploam back to back");
    end
    // the reader keeps up when an unkept message sits between kept ones
    ids = '{own_onu, own_onu, own_onu, other_onu(), own_onu, own_onu, own_onu};
    send(ploam_frame(3, ids));
    send(idle_frame());
    wait_sent();
    wait_core_cycles(100);
    read_all_ploam("ploam with a gap");

    progress("ploam: queue full");
    for (int i = 0; i < 5; i++) begin
      ids = (i < 4) ? '{own_onu, BROADCAST_ONU, own_onu, own_onu, own_onu} : '{own_onu, own_onu, own_onu};
      send(ploam_frame(1, ids));
    end
    send(idle_frame());
    wait_sent();
    wait_core_cycles(100);
    progress($sformatf("ploam: %0d messages waiting, %0d dropped so far", model.ploam_waiting, model.count_min[PLOAM_DROP]));
    if (model.ploam_waiting != PLOAM_QUEUE_MESSAGES)
      error($sformatf("bench: %0d messages queued, the queue-full case needs %0d", model.ploam_waiting, PLOAM_QUEUE_MESSAGES));
    read_all_ploam("ploam queue full");

    progress("ploam: a read with nothing waiting");
    apb_access(0, ADDR_PLOAM_DATA, '0, value, slverr);
    if (!slverr || value != 0)
      error($sformatf("PLOAM_DATA with nothing waiting: apb_pslverr %0d, data 0x%08h (expected 1 and 0)", slverr, value));

    progress("ploam: a software read while messages arrive");
    ids = '{own_onu, own_onu};
    send(ploam_frame(2, ids));
    send(idle_frame());
    wait_sent();
    wait_core_cycles(100);
    ids = '{own_onu, own_onu, own_onu, own_onu, own_onu};
    fork
      begin
        send(ploam_frame(2, ids));
        send(idle_frame());
        wait_sent();
      end
      begin
        wait_core_cycles(4);
        read_ploam_message("ploam read during writes");
      end
    join
    wait_core_cycles(100);
    read_all_ploam("ploam after concurrent reads");

    flush("ploam");
    check_counters("ploam");
    check_irq_status("ploam");
    figure("cycles", real'(cycle));
  endtask

  // reassembly contexts
  task automatic reassembly_case(string what, fs_frame list[$]);
    progress({"reassembly: ", what});
    foreach (list[i])
      send(list[i]);
    send(idle_frame());
    wait_sent();
    drain(what);
    check_counters(what);
  endtask

  function automatic xgem_frame fragment(logic [15:0] port, int pli, bit lf, logic [1:0] key = 1);
    xgem_frame x = new(port, pli, lf, key);
    return x;
  endfunction

  // x becomes the header of the given header lane in a fresh word, behind idle headers of no payload
  function automatic void in_lane(fs_frame f, int lane, xgem_frame x);
    align_to(f, 0);
    for (int i = 0; i < lane; i++)
      void'(add_xgem(f, IDLE_PORT, 0, 1, 0));
    f.xgems.push_back(x);
  endfunction

  // first fragments in header lanes 0, 1 and 2 of one word, at bytes 0, 12 and 24
  function automatic void three_in_word(fs_frame f, logic [15:0] ports[3]);
    align_to(f, 0);
    for (int i = 0; i < 3; i++)
      f.xgems.push_back(fragment(ports[i], i < 2 ? $urandom_range(4, 1) : $urandom_range(60, 1), 0, 2'($urandom_range(2, 0))));
  endfunction

  function automatic xgem_frame tail_of(xgem_frame first);
    return fragment(first.port, $urandom_range(100, 1), 1, 2'($urandom_range(2, 0)));
  endfunction

  // the frames of the previous case end and their contexts are freed
  task automatic contexts_idle(string what);
    send(idle_frame());
    wait_sent();
    drain(what);
    if (model.open_contexts() != 0)
      error($sformatf("bench: %0d contexts still in use before %s", model.open_contexts(), what));
  endtask

  // first fragments refused for room while contexts are free, beside admitted ones in every header lane
  task automatic refused_first_fragments(admission_e refusal);
    string what;
    fs_frame f;
    xgem_frame admitted[$];
    xgem_frame refused[$];
    xgem_frame tails[$];
    xgem_frame x;
    longint ring_before;
    longint desc_before;
    longint ring_after;
    longint desc_after;
    int skipped_before;

    what = refusal == NO_RING_ROOM ? "first fragments refused for ring room" : "first fragments refused for descriptor room";
    progress({"reassembly: ", what});
    contexts_idle(what);
    skipped_before = packets_skipped;
    read_counter(DROP_RING, ring_before);
    read_counter(DROP_DESC, desc_before);

    stream_ready = READY_LOW;
    f = frames.next();
    for (int lane = 0; lane < 4; lane++) begin
      x = fragment(enabled_ports[44 + lane], $urandom_range(300, 1), 0, 2'($urandom_range(2, 0)));
      in_lane(f, lane, x);
      admitted.push_back(x);
    end
    // the SENDs stall behind axis_tready, so the ring fills up to about 980 of its 1024 words,
    // or the descriptor queue fills up with small frames
    if (refusal == NO_RING_ROOM) begin
      void'(add_xgem(f, enabled_ports[0], 16383));
      void'(add_xgem(f, enabled_ports[1], 14000));
      void'(add_xgem(f, enabled_ports[2], 800));
    end else begin
      for (int i = 0; i < 64; i++) begin
        x = add_xgem(f, enabled_ports[i % 4], $urandom_range(8, 1), 1, 2'($urandom_range(2, 0)));
        x.admission = ADMIT_OR_DROP;
      end
      // stashes at the head of the queue need no axis_tready and free up to eight entries
      // while the frame arrives, so an idle gap lets them finish and small frames then refill
      // the queue before the refused headers
      void'(add_xgem(f, IDLE_PORT, 8000, 1, 0));
      for (int i = 0; i < 8; i++) begin
        x = add_xgem(f, enabled_ports[i % 4], $urandom_range(8, 1), 1, 2'($urandom_range(2, 0)));
        x.admission = ADMIT_OR_DROP;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      x = fragment(enabled_ports[(refusal == NO_RING_ROOM ? 36 : 40) + lane], $urandom_range(2048, 1700), 0, 2'($urandom_range(2, 0)));
      x.admission = refusal;
      in_lane(f, lane, x);
      refused.push_back(x);
    end
    f.tail_idle_bytes = 64;
    f.build();
    send(f);
    wait_sent();
    wait_core_cycles(100);
    stream_ready = READY_SHORT_GAPS;
    drain(what);

    // the blocked continuations are dropped, the admitted ones joined, and whole SDUs after them leave
    foreach (refused[i])
      tails.push_back(tail_of(refused[i]));
    foreach (admitted[i])
      tails.push_back(tail_of(admitted[i]));
    send(content_frame(tails, 2));
    tails.delete();
    foreach (refused[i])
      tails.push_back(fragment(refused[i].port, $urandom_range(200, 1), 1, 2'($urandom_range(2, 0))));
    send(content_frame(tails, 1));
    flush(what);

    read_counter(DROP_RING, ring_after);
    read_counter(DROP_DESC, desc_after);
    if (refusal == NO_RING_ROOM && (ring_after - ring_before != 4 || desc_after != desc_before))
      error($sformatf("%s: DROP_RING rose by %0d and DROP_DESC by %0d, expected 4 and 0", what, ring_after - ring_before, desc_after - desc_before));
    if (refusal == NO_DESC_ROOM && (desc_after - desc_before != packets_skipped - skipped_before + 4 || ring_after != ring_before))
      error($sformatf("%s: DROP_DESC rose by %0d and DROP_RING by %0d, expected %0d and 0", what, desc_after - desc_before,
                      ring_after - ring_before, packets_skipped - skipped_before + 4));
    model.count_min[DROP_RING] = ring_after;
    model.count_max[DROP_RING] = ring_after;
    model.count_min[DROP_DESC] = desc_after;
    model.count_max[DROP_DESC] = desc_after;
    check_counters(what);
  endtask

  // first fragments in every header lane after every number of allocations in the frame: one a word
  // in a lane that rotates by one each time, then words of three, each frame followed by the one that joins them
  task automatic allocation_in_every_lane();
    fs_frame f;
    xgem_frame tails[$];
    logic [15:0] ports[3];
    int count;
    contexts_idle("allocation in every lane");
    for (int pattern = 0; pattern < 7; pattern++) begin
      progress($sformatf("reassembly: context allocation, pattern %0d", pattern));
      f = frames.next();
      count = 0;
      // the fragments beyond the twelfth find no context
      if (pattern < 4) begin
        for (int i = 0; i <= CONTEXTS; i++) begin
          in_lane(f, (i + pattern) % 4, fragment(enabled_ports[14 + i], $urandom_range(40, 1), 0, 2'($urandom_range(2, 0))));
          count++;
        end
      end else begin
        for (int i = 0; i < pattern - 3; i++) begin
          in_lane(f, 3, fragment(enabled_ports[14 + count], $urandom_range(40, 1), 0, 2'($urandom_range(2, 0))));
          count++;
        end
        while (count + 3 <= CONTEXTS + 2) begin
          for (int i = 0; i < 3; i++)
            ports[i] = enabled_ports[14 + count + i];
          three_in_word(f, ports);
          count += 3;
        end
      end
      f.tail_idle_bytes = 64;
      f.build();
      send(f);
      tails.delete();
      foreach (f.xgems[i])
        if (!f.xgems[i].lf)
          tails.push_back(tail_of(f.xgems[i]));
      send(content_frame(tails, 1));
      wait_sent();
      drain("context allocation");
    end
    flush("context allocation");
    check_counters("context allocation");
  endtask

  // two first fragments in one word, in header lanes 0 and 3, 1 and 3, 2 and 3, or 1 and 2
  task automatic second_allocation_in_word();
    fs_frame f;
    xgem_frame tails[$];
    int pairs[4][2] = '{'{0, 3}, '{1, 3}, '{2, 3}, '{1, 2}};
    int joined_before;
    contexts_idle("second allocation in a word");
    joined_before = joined_seen;
    progress("reassembly: second allocation in a word");
    f = frames.next();
    foreach (pairs[p]) begin
      align_to(f, 0);
      for (int lane = 0; lane < pairs[p][1]; lane++)
        if (lane == pairs[p][0])
          f.xgems.push_back(fragment(enabled_ports[14 + 2 * p], $urandom_range(4, 1), 0, 2'($urandom_range(2, 0))));
        else
          void'(add_xgem(f, IDLE_PORT, 0, 1, 0));
      f.xgems.push_back(fragment(enabled_ports[15 + 2 * p], $urandom_range(60, 1), 0, 2'($urandom_range(2, 0))));
    end
    f.tail_idle_bytes = 64;
    f.build();
    send(f);
    foreach (f.xgems[i])
      if (!f.xgems[i].lf)
        tails.push_back(tail_of(f.xgems[i]));
    send(content_frame(tails, 1));
    flush("second allocation in a word");
    if (joined_seen - joined_before != 8)
      error($sformatf("second allocation in a word: %0d SDUs joined, expected 8", joined_seen - joined_before));
    check_counters("second allocation in a word");
  endtask

  task automatic test_reassembly();
    fs_frame list[$];
    xgem_frame a[$];
    xgem_frame b[$];
    xgem_frame x;
    logic [15:0] port;
    start_up();
    choose_ports(48, 4);
    configure();
    set_cadence(1);
    // The tails of the first case arrive in the FS frame whose counter has bits 25:0 at zero, so the
    // counter of their stored fragments borrows from bit 26.
    frames.counter[25:0] = 26'h3fffffc;
    sync_up();
    stream_ready = READY_SHORT_GAPS;

    // join, also across a key change
    list.delete();
    list.push_back(frame_with(fragment(enabled_ports[6], 700, 0, 1), fragment(enabled_ports[7], 64, 0, 2), fragment(enabled_ports[8], 2048, 0, 0)));
    list.push_back(frame_with(fragment(enabled_ports[6], 300, 1, 2), fragment(enabled_ports[7], 33, 1, 2), fragment(enabled_ports[8], 1, 1, 1)));
    reassembly_case("join of two fragments, across a key change", list);

    // middle fragment, then the blocked tail, then a whole SDU
    port = enabled_ports[9];
    list.delete();
    list.push_back(frame_with(fragment(port, 500, 0)));
    list.push_back(frame_with(fragment(port, 500, 0)));
    list.push_back(frame_with(fragment(port, 200, 1)));
    list.push_back(frame_with(fragment(port, 90, 1)));
    reassembly_case("middle fragment", list);

    // first fragment over 2048 bytes
    port = enabled_ports[10];
    list.delete();
    list.push_back(frame_with(fragment(port, 2049, 0)));
    list.push_back(frame_with(fragment(port, 100, 1)));
    list.push_back(frame_with(fragment(port, 80, 1)));
    reassembly_case("first fragment too long", list);

    // last fragment, then a whole SDU of the same port in the same FS frame
    port = enabled_ports[11];
    list.delete();
    list.push_back(frame_with(fragment(port, 400, 0)));
    list.push_back(frame_with(fragment(port, 150, 1, 2), fragment(port, 75, 1, 0)));
    reassembly_case("closing context", list);

    // continuation lost behind an uncorrectable header
    port = enabled_ports[12];
    x = fragment(enabled_ports[0], 40, 1);
    x.hec = HEC_BAD;
    list.delete();
    list.push_back(frame_with(fragment(port, 600, 0)));
    list.push_back(frame_with(fragment(enabled_ports[1], 90, 1), x, fragment(port, 100, 1)));
    list.push_back(frame_with(fragment(port, 120, 1)));
    list.push_back(frame_with(fragment(port, 30, 1)));
    reassembly_case("continuation lost by an uncorrectable header", list);

    // an FS frame lost between the fragments
    port = enabled_ports[13];
    list.delete();
    list.push_back(frame_with(fragment(port, 300, 0)));
    list.push_back(frame_with(fragment(port, 50, 1)));
    list[1].header_hec = HEC_BAD;
    list[1].build();
    list.push_back(frame_with(fragment(port, 60, 1)));
    reassembly_case("FS frame lost between two fragments", list);

    // every context busy
    a.delete();
    b.delete();
    for (int i = 0; i < CONTEXTS + 1; i++) begin
      a.push_back(fragment(enabled_ports[14 + i], $urandom_range(200, 20), 0, 2'($urandom_range(2, 0))));
      b.push_back(fragment(enabled_ports[14 + i], $urandom_range(200, 1), 1, 2'($urandom_range(2, 0))));
    end
    list.delete();
    list.push_back(content_frame(a, 1));
    list.push_back(content_frame(b, 2));
    list.push_back(frame_with(null, null, null, 4));
    reassembly_case("all contexts busy", list);

    // contexts reused with fresh data, each tail ahead of the next first fragment of its port.
    // drain after every FS frame, because a context whose JOIN is still queued can not be allocated,
    // and with 12 contexts the number of free ones would otherwise depend on egress progress.
    progress("reassembly: context reuse");
    for (int k = 0; k < 5; k++) begin
      a.delete();
      for (int i = 0; i < 3; i++) begin
        a.push_back(fragment(enabled_ports[22 + i], $urandom_range(1000, 1), 1, 2'($urandom_range(2, 0))));
        a.push_back(fragment(enabled_ports[22 + i], $urandom_range(1500, 33), 0, 2'($urandom_range(2, 0))));
      end
      send(content_frame(a, 1));
      wait_sent();
      drain("context reuse");
    end
    flush("context reuse");
    check_counters("context reuse");

    allocation_in_every_lane();
    second_allocation_in_word();
    refused_first_fragments(NO_RING_ROOM);
    refused_first_fragments(NO_DESC_ROOM);

    // continuation dropped for ring room, with axis_tready low
    progress("reassembly: continuation dropped by ring overflow");
    port = enabled_ports[30];
    send(frame_with(fragment(port, 1200, 0), null, null, 0));
    wait_sent();
    wait_core_cycles(300);
    stream_ready = READY_LOW;
    x = fragment(port, 6000, 1);
    x.admission = NO_RING_ROOM;
    send(frame_with(fragment(enabled_ports[31], 14000, 1), fragment(enabled_ports[32], 14000, 1), x, 0));
    send(frame_with(fragment(port, 64, 1), null, null, 0));
    send(idle_frame());
    wait_sent();
    wait_core_cycles(200);
    stream_ready = READY_SHORT_GAPS;
    drain("continuation dropped by ring overflow");
    check_counters("continuation dropped by ring overflow");

    // sync loss with contexts open, and tails after sync gain
    progress("reassembly: sync loss with contexts open, tails after sync gain");
    send(frame_with(fragment(enabled_ports[33], 300, 0), fragment(enabled_ports[34], 200, 0), null, 1));
    for (int i = 0; i < 2; i++) begin
      fs_frame bad = frames.next();
      bad.sfc_hec = HEC_BAD;
      bad.build();
      send(bad);
    end
    send(idle_frame());
    list.delete();
    list.push_back(frame_with(fragment(enabled_ports[33], 100, 1), fragment(enabled_ports[35], 100, 1), null, 0));
    list.push_back(frame_with(fragment(enabled_ports[34], 50, 1), null, null, 1));
    list.push_back(frame_with(null, null, null, 2));
    reassembly_case("tails after sync gain", list);

    check_counters("reassembly");
    check_irq_status("reassembly");
    figure("cycles", real'(cycle));
  endtask

  // frames cut short
  task automatic test_cut();
    fs_frame f;
    xgem_frame long_frame;
    logic [15:0] port;
    start_up();
    configure();
    set_cadence(1);
    sync_up();
    stream_ready = READY_SHORT_GAPS;

    progress("cut: early dec_sof in the middle of a long admitted frame");
    f = frames.next();
    void'(add_xgem(f, enabled_ports[0], 200));
    void'(add_xgem(f, enabled_ports[1], 61));
    long_frame = add_xgem(f, enabled_ports[2], 1000);
    void'(add_xgem(f, enabled_ports[3], 40));
    f.build();
    f.sent_words = long_frame.first_word() + 12;
    send(f);
    send(frame_with(null, null, null, 4));

    progress("cut: a first fragment and a continuation cut short");
    port = enabled_ports[4];
    f = frames.next();
    void'(add_xgem(f, enabled_ports[5], 100));
    long_frame = add_xgem(f, port, 1500, 0);
    f.build();
    f.sent_words = long_frame.first_word() + 10;
    send(f);
    send(frame_with(fragment(port, 300, 1), null, null, 1));
    send(frame_with(fragment(enabled_ports[6], 900, 0), null, null, 1));
    f = frames.next();
    long_frame = add_xgem(f, enabled_ports[6], 1200, 1);
    void'(add_xgem(f, enabled_ports[7], 30));
    f.build();
    f.sent_words = long_frame.first_word() + 20;
    send(f);
    send(frame_with(fragment(enabled_ports[6], 100, 1), null, null, 2));
    send(idle_frame());
    wait_sent();
    drain("cut by dec_sof");

    progress("cut: CTRL.ENABLE cleared in the middle of a long admitted frame");
    f = frames.next();
    void'(add_xgem(f, enabled_ports[8], 500));
    void'(add_xgem(f, enabled_ports[9], 300, 0));
    long_frame = add_xgem(f, enabled_ports[10], 12000);
    void'(add_xgem(f, enabled_ports[11], 70));
    f.build();
    f.loss_word = long_frame.first_word() + 40;
    send(f);
    while (!(sending == f && send_index >= f.loss_word))
      @(posedge core_clk);
    write_register(ADDR_CTRL, 0);
    wait_sent();
    wait_core_cycles(100);
    write_register(ADDR_CTRL, 1);
    model.enable = 1;
    wait_core_cycles(20);
    sync_up();
    send(frame_with(fragment(enabled_ports[9], 100, 1), null, null, 3));
    for (int i = 0; i < 3; i++)
      send(traffic_frame(100, 4, 30, 0));
    flush("after the sync loss");
    check_counters("cut");
    check_irq_status("cut");
    figure("cycles", real'(cycle));
  endtask

  // core reset in mid-traffic
  function automatic fs_frame first_fragments(int first_port, int count, output xgem_frame tails[$], input int extra_sdus = 2);
    xgem_frame firsts[$];
    tails.delete();
    for (int i = 0; i < count; i++) begin
      firsts.push_back(fragment(enabled_ports[first_port + i], $urandom_range(400, 1), 0, 2'($urandom_range(2, 0))));
      tails.push_back(tail_of(firsts[i]));
    end
    return content_frame(firsts, extra_sdus);
  endfunction

  // a core reset that lands while frame sync loses sync; the first processed frame after it carries
  // fragments and a long SDU, and nothing may be cut, lost or flagged after the reset.
  // with a gap, the SFC structure is the last word before the reset and no word follows it until after the reset.
  task automatic reset_at_sync_loss(int delta, bit restart_at_once, bit gap);
    fs_frame missed;
    fs_frame losing;
    fs_frame restart;
    xgem_frame tails[$];
    string what;
    what = $sformatf("core reset sampled %0d cycles after the SFC structure that loses sync", delta);
    progress({"core_reset: ", what, gap ? ", no word after it" : "", restart_at_once ? ", FS frame at the first edge after the reset" : ""});
    set_cadence(0, 1);
    send(first_fragments(4, 2, tails));
    missed = frames.next();
    missed.sfc_hec = HEC_BAD;
    missed.min_words = 16;
    missed.build();
    losing = frame_with(fragment(enabled_ports[6], 3000, 1), null, null, 2);
    losing.sfc ^= 51'h5;
    losing.build();
    if (gap)
      losing.sent_words = 1;
    send(missed);
    send(losing);

    // word 7 of the missed frame is sampled 9 cycles before the first word of the losing one
    while (!(sending == missed && send_index >= 8))
      @(posedge core_clk);
    repeat (delta + 7)
      @(posedge core_clk);
    restart = null;
    if (restart_at_once) begin
      restart = frames.next();
      restart.min_words = 8;
      restart.build();
    end
    pulse_core_reset(12, restart);
    if (losing.word_cycle.size() == 0 || reset_fall_edge - losing.word_cycle[0] != delta)
      error($sformatf("bench: %s, but the reset was sampled at cycle %0d and the SFC structure at %0d", what, reset_fall_edge,
                      losing.word_cycle.size() ? losing.word_cycle[0] : -1));
    wait_sent();
    wait_core_cycles(20);
    program_bitmap();

    // bring the model to pre-sync, so that the next frame is the first processed one
    while (!(model.sync_state == PRESYNC && frames.counter == model.local_sfc + 1)) begin
      send(idle_frame());
      wait_sent();
    end
    send(first_fragments(6, 6, tails));
    send(content_frame(tails, 2));
    send(frame_with(fragment(enabled_ports[7], 5000, 1), null, null, 2));
    flush(what);
    expect_status(SYNC, what);
    check_counters(what);
    check_irq_status(what);
  endtask

  // own grants in both BWmap parts, and PLOAM messages for this ONU and another
  function automatic fs_frame with_control(fs_frame f);
    ploam_message message;
    add_allocs(f, 3, 2, 0);
    add_allocs(f, 2, 2, 1);
    message = new(own_onu);
    f.ploams.push_back(message);
    message = new(other_onu());
    f.ploams.push_back(message);
    f.build();
    return f;
  endfunction

  // grants and PLOAM messages of the two FS frames after a reset
  task automatic check_control(string what, int grants_before);
    if (grants_seen - grants_before != 10)
      error($sformatf("%s: %0d grants transferred after the reset, expected 10", what, grants_seen - grants_before));
    if (model.ploam_waiting != 2)
      error($sformatf("bench: %s, but the model keeps %0d PLOAM messages, not 2", what, model.ploam_waiting));
    read_all_ploam(what);
  endtask

  // A core reset of the shortest length while every context is stale. A SEND that axis_tready holds keeps the egress
  // still, so the FREEs of four contexts are queued behind it, and small SDUs then fill the descriptor queue, so the
  // FREEs of the other eight find no room. After the reset no old fragment may leave, and all contexts must be free:
  // twelve first fragments are stored and joined, and the thirteenth finds no context. The first cycle after the reset
  // has axis_tready and gnt_ready high, the first word of an FS frame, and the access phase of an APB write.
  task automatic reset_with_stale_contexts();
    string what;
    fs_frame f;
    fs_frame stale;
    fs_frame restart;
    alloc_structure structure;
    xgem_frame queued[$];
    xgem_frame waiting[$];
    xgem_frame tails[$];
    xgem_frame firsts[$];
    xgem_frame x;
    longint dropped;
    longint fall;
    longint sof_queued;
    int stale_count;
    int joined_before;
    int grants_before;
    int length;
    logic [31:0] rdata;
    logic [9:0] onu;
    bit slverr;
    realtime release_time;

    what = "core reset with every context stale";
    progress({"core_reset: ", what});
    contexts_idle(what);
    while (enabled_ports.size() < 30)
      enabled_ports.push_back(fresh_port(enabled_ports.size() % 3 == 0 ? 8'h01 : enabled_ports.size() % 3 == 1 ? 8'h5A : 8'hC3));
    sdus.enabled = enabled_ports;
    program_bitmap();
    set_cadence(0, 1);
    stream_ready = READY_LOW;
    grant_ready = READY_LOW;

    // a SEND that holds the egress, two grants that wait, first fragments of the queued group
    set_alloc(0, own_alloc[0], 1);
    f = frames.next();
    for (int i = 0; i < 4; i++) begin
      structure = new(i % 2 ? own_alloc[0] : other_alloc());
      f.part1.push_back(structure);
    end
    void'(add_xgem(f, enabled_ports[0], 1500));
    for (int i = 0; i < 4; i++) begin
      x = add_xgem(f, enabled_ports[12 + i], $urandom_range(300, 1), 0, 2'($urandom_range(2, 0)));
      queued.push_back(x);
    end
    f.tail_idle_bytes = 64;
    f.build();
    send(f);

    // first fragments of the waiting group
    f = frames.next();
    for (int i = 0; i < 8; i++) begin
      x = add_xgem(f, enabled_ports[16 + i], $urandom_range(300, 1), 0, 2'($urandom_range(2, 0)));
      waiting.push_back(x);
    end
    f.tail_idle_bytes = 64;
    f.build();
    send(f);

    // the queued group goes stale at this frame start and admission pushes nothing for six words, then small SDUs fill the queue
    f = frames.next();
    void'(add_xgem(f, IDLE_PORT, 200, 1, 0));
    for (int i = 0; i < 48; i++) begin
      x = add_xgem(f, enabled_ports[1 + i % 3], $urandom_range(8, 1), 1, 2'($urandom_range(2, 0)));
      x.admission = ADMIT_OR_DROP;
    end
    f.tail_idle_bytes = 64;
    f.build();
    send(f);
    sof_queued = -1;
    while (send_queue.size() > 0 || sending != null) begin
      @(posedge core_clk);
      #(drive_delay);
      if (sof_queued < 0 && f.word_cycle.size() > 0)
        sof_queued = f.word_cycle[0];
    end
    wait_core_cycles(40);
    read_counter(DROP_DESC, dropped);
    if (dropped == 0)
      error({"bench: ", what, ", but the small SDUs did not fill the descriptor queue"});

    // the waiting group goes stale at this frame start
    stale = frames.next();
    stale.min_words = 200;
    stale.build();
    send(stale);
    while (stale.word_cycle.size() == 0)
      @(posedge core_clk);
    #(drive_delay);
    stale_count = 0;
    foreach (model.contexts[i])
      stale_count += model.contexts[i].state == CTX_STALE;
    if (stale_count != CONTEXTS)
      error($sformatf("bench: %s, but the model has %0d stale contexts", what, stale_count));

    // reset sampled 40 cycles after the first word of that frame, for three cycles
    fall = stale.word_cycle[0] + 40;
    length = 3;
    restart = frames.next();
    restart.min_words = 8;
    restart.build();
    onu = other_onu();
    fork
      begin
        while (cycle < fall - 2) begin
          @(posedge core_clk);
          #(drive_delay);
        end
        if (!axis_tvalid || !gnt_valid)
          error($sformatf("bench: %s, but axis_tvalid is %0d and gnt_valid %0d at the reset", what, axis_tvalid, gnt_valid));
        pulse_core_reset(length, restart);
      end
      begin
        wait (cycle >= fall + 2);
        stream_ready = READY_HIGH;
        grant_ready = READY_HIGH;
        wait (cycle >= fall + length + 3);
        release_time = $realtime;
      end
      apb_access(1, ADDR_ONU_ID, 32'(onu), rdata, slverr, 600, (fall + length + 2.5) * core_period);
    join
    progress($sformatf("core_reset: first words of the FS frames at %0d (queued group stale) and %0d (waiting group stale), reset sampled at %0d, logic runs from %0d",
                       sof_queued, stale.word_cycle[0], reset_fall_edge, reset_release_edge));
    if (reset_fall_edge != fall || reset_release_edge != fall + length + 3)
      error($sformatf("bench: %s, but the reset was sampled at cycle %0d and released at %0d", what, reset_fall_edge, reset_release_edge));
    if (restart.word_cycle.size() == 0 || restart.word_cycle[0] != reset_release_edge)
      error({"bench: ", what, ", but the FS frame did not start at the first edge after the reset"});
    if (access_phase <= release_time || access_phase > release_time + APB_PERIOD)
      error($sformatf("bench: %s, but the APB access phase was sampled at %0t, and the logic runs from %0t", what, access_phase, release_time));
    if (slverr)
      error({what, ": the APB write in the first apb_clk cycle after the reset ended with apb_pslverr"});
    model.onu_id = onu;
    expect_register(ADDR_ONU_ID, 32'(onu), {what, ": ONU_ID written in the first apb_clk cycle after the reset"});

    // the FS frame at the first edge was the hunt frame, so the next one gains sync
    configure();
    while (!(model.sync_state == PRESYNC && frames.counter == model.local_sfc + 1)) begin
      send(idle_frame());
      wait_sent();
    end
    joined_before = joined_seen;
    grants_before = grants_seen;
    grant_timing_exact = 1;
    foreach (queued[i])
      tails.push_back(tail_of(queued[i]));
    foreach (waiting[i])
      tails.push_back(tail_of(waiting[i]));
    foreach (queued[i])
      firsts.push_back(fragment(queued[i].port, $urandom_range(400, 1), 0, 2'($urandom_range(2, 0))));
    foreach (waiting[i])
      firsts.push_back(fragment(waiting[i].port, $urandom_range(400, 1), 0, 2'($urandom_range(2, 0))));
    firsts.push_back(fragment(enabled_ports[24], $urandom_range(400, 1), 0, 2'($urandom_range(2, 0))));
    send(with_control(content_frame({tails, firsts}, 1)));
    tails.delete();
    foreach (firsts[i])
      tails.push_back(tail_of(firsts[i]));
    send(with_control(content_frame(tails, 1)));
    flush(what);
    grant_timing_exact = 0;
    if (joined_seen - joined_before != CONTEXTS)
      error($sformatf("%s: %0d SDUs joined after the reset, expected %0d", what, joined_seen - joined_before, CONTEXTS));
    check_control(what, grants_before);
    expect_status(SYNC, what);
    check_counters(what);
    check_irq_status(what);
  endtask

  typedef enum int {LEFT_FREE_QUEUED, LEFT_FREE_WAITING, LEFT_CLOSING, LEFT_OPEN, LEFT_BLOCK} left_e;

  // A core reset of three cycles, the shortest that the specification allows, while all twelve contexts are in one state,
  // through the synchronizer or with test_mode set. Every context takes part, so the context that the free list hands out
  // last is among them whatever the order of the list. After the reset the old tails leave as whole SDUs, twelve first
  // fragments are stored and joined, and the thirteenth finds no context.
  task automatic reset_with_contexts_left(left_e left, bit direct);
    string what;
    string state_text[left_e];
    fs_frame f;
    fs_frame restart;
    xgem_frame firsts[$];
    xgem_frame later[$];
    xgem_frame tails[$];
    xgem_frame x;
    context_e expected;
    int count;
    int held_word;
    int joined_before;
    int grants_before;
    longint dropped;

    state_text[LEFT_FREE_QUEUED] = "stale with its FREE queued";
    state_text[LEFT_FREE_WAITING] = "stale with its FREE waiting for queue room";
    state_text[LEFT_CLOSING] = "closing with its JOIN queued";
    state_text[LEFT_OPEN] = "open, the last first fragment still arriving";
    state_text[LEFT_BLOCK] = "blocking";
    what = {"core reset through the synchronizer while every context is ", state_text[left]};
    if (direct)
      what = {"core reset with test_mode set while every context is ", state_text[left]};
    progress({"core_reset: ", what});
    contexts_idle(what);
    if (enabled_ports.size() < 17)
      error({"bench: ", what, ", but fewer than 17 ports are enabled"});
    set_cadence(0, 1);
    stream_ready = READY_LOW;

    // a SEND that holds the egress, then a first fragment for every context
    f = frames.next();
    void'(add_xgem(f, enabled_ports[0], 1500));
    for (int i = 0; i < CONTEXTS; i++) begin
      x = add_xgem(f, enabled_ports[4 + i], (left == LEFT_OPEN && i == CONTEXTS - 1) ? 1800 : $urandom_range(300, 1), 0,
                   2'($urandom_range(2, 0)));
      firsts.push_back(x);
    end
    f.tail_idle_bytes = 64;
    f.build();
    send(f);

    if (left == LEFT_OPEN) begin
      // the decoder stops in the middle of the last first fragment
      held_word = (x.first_word() + x.last_word()) / 2;
      while (!(sending == f && send_index > held_word))
        @(posedge core_clk);
      hold_decoder();
      wait_core_cycles(30);
      expected = CTX_OPEN;
    end else begin
      // the next FS frame sets the state, and the one after it runs while the reset lands
      f = frames.next();
      if (left == LEFT_FREE_WAITING)
        for (int i = 0; i < 48; i++) begin
          x = add_xgem(f, enabled_ports[1 + i % 3], $urandom_range(8, 1), 1, 2'($urandom_range(2, 0)));
          x.admission = ADMIT_OR_DROP;
        end
      if (left == LEFT_CLOSING || left == LEFT_BLOCK)
        foreach (firsts[i])
          void'(add_xgem(f, firsts[i].port, $urandom_range(100, 1), left == LEFT_CLOSING, 2'($urandom_range(2, 0))));
      f.tail_idle_bytes = 64;
      f.build();
      send(f);
      f = frames.next();
      f.min_words = 400;
      f.build();
      send(f);
      while (f.word_cycle.size() == 0)
        @(posedge core_clk);
      if (left == LEFT_FREE_WAITING) begin
        read_counter(DROP_DESC, dropped);
        if (dropped == 0)
          error({"bench: ", what, ", but the small SDUs did not fill the descriptor queue"});
      end
      while (cycle < f.word_cycle[0] + 40)
        @(posedge core_clk);
      expected = left == LEFT_CLOSING ? CTX_CLOSING : left == LEFT_BLOCK ? CTX_BLOCK : CTX_STALE;
    end
    count = 0;
    foreach (model.contexts[i])
      count += model.contexts[i].state == expected;
    if (count != CONTEXTS)
      error($sformatf("bench: %s, but the model has %0d contexts in state %s", what, count, expected.name()));
    if (!axis_tvalid)
      error({"bench: ", what, ", but no beat waits at the reset"});

    // the last APB access before the reset leaves a non-zero word in the bridge
    write_register(ADDR_ONU_ID, 32'(STALE_ONU));
    model.onu_id = STALE_ONU;

    // three cycles of reset, each with a word that has dec_sof
    // with test_mode set the decoder is held otherwise, and test_mode changes with ten quiet cycles on either side
    if (direct) begin
      hold_decoder();
      wait_core_cycles(10);
      #(drive_delay);
      test_mode = 1;
      wait_core_cycles(10);
      pulse_core_reset(3, null, 1, 1);
      send_queue.delete();
      sending = null;
      wait_core_cycles(10);
      #(drive_delay);
      test_mode = 0;
      wait_core_cycles(10);
    end else begin
      restart = frames.next();
      restart.min_words = 8;
      restart.build();
      pulse_core_reset(3, restart, 0, 1);
    end
    set_cadence(0, 1);
    stream_ready = READY_HIGH;
    wait_core_cycles(300);
    if (axis_tvalid || gnt_valid)
      error({what, ": axis_tvalid or gnt_valid is high after the reset with nothing sent"});

    // reset values, a row written from the cleared data words, and a message for the old ONU-ID
    check_held_registers(what, '0, '0, '0, enabled_ports[0][15:8]);
    stale_onu_message(what);

    // old tails, then a first fragment for every context and one more, with grants and PLOAM messages
    configure();
    joined_before = joined_seen;
    grants_before = grants_seen;
    grant_ready = READY_HIGH;
    grant_timing_exact = 1;
    foreach (firsts[i])
      tails.push_back(tail_of(firsts[i]));
    foreach (firsts[i])
      later.push_back(fragment(firsts[i].port, $urandom_range(400, 1), 0, 2'($urandom_range(2, 0))));
    later.push_back(fragment(enabled_ports[16], $urandom_range(400, 1), 0, 2'($urandom_range(2, 0))));
    send(with_control(content_frame({tails, later}, 1)));
    tails.delete();
    foreach (later[i])
      tails.push_back(tail_of(later[i]));
    send(with_control(content_frame(tails, 1)));
    flush(what);
    grant_timing_exact = 0;
    if (joined_seen - joined_before != CONTEXTS)
      error($sformatf("%s: %0d SDUs joined after the reset, expected %0d", what, joined_seen - joined_before, CONTEXTS));
    check_control(what, grants_before);
    expect_status(SYNC, what);
    check_counters(what);
    check_irq_status(what);
  endtask

  task automatic test_core_reset();
    fs_frame first;
    fs_frame running;
    xgem_frame tails[$];
    longint dropped;
    realtime release_time;
    realtime command_done;
    start_up();
    configure();
    set_cadence(1);
    sync_up();
    stream_ready = READY_SHORT_GAPS;
    for (int i = 0; i < 3; i++)
      send(traffic_frame(120, 6, 30, 1));
    send(idle_frame());
    wait_sent();
    drain("before the reset");
    read_all_ploam("before the reset");

    // STASHes and JOINs wait behind a SEND that axis_tready holds, so contexts are open and closing at the reset.
    // few SDUs go ahead of them, because a first fragment refused for descriptor room would only block its context.
    progress("core_reset: reset with axis_tready and gnt_ready low and contexts open");
    stream_ready = READY_LOW;
    grant_ready = READY_LOW;
    sdus.split_percent = 100;
    send(traffic_frame(40, 8, 40, 1));
    send(first_fragments(4, 8, tails, 1));
    tails = tails[0:2];
    running = content_frame(tails, 1);
    running.min_words = 150;
    running.build();
    send(running);
    while (send_queue.size() > 0)
      @(posedge core_clk);
    wait_core_cycles(60);
    if (model.open_contexts() < 8)
      error($sformatf("bench: only %0d contexts are in use at the reset", model.open_contexts()));
    if (!axis_tvalid || !gnt_valid)
      error("bench: no beat or grant waits at the reset");
    read_counter(DROP_DESC, dropped);
    if (dropped != 0)
      error($sformatf("bench: %0d frames were dropped for descriptor room before the reset", dropped));

    // dec_sof at the first edge after reset, words arriving during it
    set_cadence(0, 1);
    first = frames.next();
    first.min_words = 8;
    first.build();
    pulse_core_reset(12, first);
    release_time = $realtime;
    sdus.carry = null;
    sdus.split_percent = 70;

    // a bitmap command at once, which waits for the clear
    write_register(ADDR_BITMAP_CMD, 32'h100 | 32'(enabled_ports[0][15:8]));
    command_done = $realtime;
    if (command_done - release_time < BITMAP_CLEAR_CYCLES * core_period)
      error($sformatf("BITMAP_CMD completed %0t ns after the reset, before the %0d-cycle clear could end", command_done - release_time, BITMAP_CLEAR_CYCLES));
    if (first.word_cycle.size() == 0 || first.word_cycle[0] != reset_release_edge)
      error("bench: the first frame did not start at the first edge after reset");
    stream_ready = READY_HIGH;
    grant_ready = READY_HIGH;
    wait_core_cycles(300);
    if (axis_tvalid || gnt_valid)
      error("axis_tvalid or gnt_valid is high after the reset with nothing sent");

    // the frame at the first edge was the hunt frame, so the next one gains sync;
    // it opens every context, and all of them must be free after the reset
    progress("core_reset: configure, then twelve contexts opened and joined");
    configure();
    check_row(int'(enabled_ports[0][15:8]));
    send(first_fragments(0, CONTEXTS, tails));
    send(content_frame(tails, 3));
    wait_sent();
    drain("twelve contexts after the core reset");
    for (int i = 0; i < 4; i++)
      send(traffic_frame(120, 6, 30, 1));
    flush("after the core reset");
    read_all_ploam("after the core reset");
    check_counters("core_reset");
    check_irq_status("core_reset");

    progress("core_reset: resets that land on a sync loss");
    for (int delta = -2; delta <= 6; delta++)
      reset_at_sync_loss(delta, delta % 2 == 0, 0);
    for (int delta = -1; delta <= 4; delta++)
      reset_at_sync_loss(delta, delta % 2 != 0, 1);

    reset_with_stale_contexts();
    for (int direct = 0; direct < 2; direct++)
      for (int left = 0; left <= int'(LEFT_BLOCK); left++)
        reset_with_contexts_left(left_e'(left), direct);
    figure("cycles", real'(cycle));
  endtask

  // short core resets at every phase of an access, and the APB reset
  string outcomes;

  task automatic reset_during_access(bit write, int length, int offset);
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    realtime sampled;
    realtime fall;
    realtime over;
    realtime done;
    string what;
    what = $sformatf("%0d-cycle core reset %0d core cycles after apb_psel of an APB %s", length, offset, write ? "write" : "read");
    fork
      begin
        apb_access(write, write ? ADDR_ONU_ID : ADDR_ID, 32'h2A5, rdata, slverr, 200);
        done = access_end;
      end
      begin
        wait (apb_psel);
        sampled = $realtime - 1 + 2 * APB_PERIOD;
        wait_core_cycles(offset);
        fall = $realtime;
        pulse_core_reset(length);
        over = $realtime + 3 * core_period;
      end
    join
    wait_apb_cycles(4);

    // the access is pending from the edge that samples its access phase; the request needs a few core cycles to cross,
    // and an acknowledge already in its synchronizer cannot be withdrawn, so both ends of that window are left open
    if (over > sampled + 3 * core_period && fall < done - 4 * APB_PERIOD && !slverr)
      error({what, ": the access completed without apb_pslverr"});
    if (fall > done && slverr)
      error({what, ": apb_pslverr, though the reset came after the access"});
    if (!write && !slverr && rdata != ID_VALUE)
      error($sformatf("%s: read of ID returned 0x%08h", what, rdata));

    read_register(ADDR_ONU_ID, value);
    outcomes = {outcomes, slverr ? "E" : !write ? "o" : value == 0 ? "u" : "w"};
    if (slverr && value != 0)
      error($sformatf("%s: the write ended with apb_pslverr, but ONU_ID reads 0x%08h afterwards", what, value));
    if (!slverr && value != 0 && !(write && value == 32'h2A5))
      error($sformatf("%s: ONU_ID reads 0x%08h afterwards", what, value));
    expect_register(ADDR_ID, ID_VALUE, "ID after a short reset");
    write_register(ADDR_ONU_ID, 32'h0C3);
    expect_register(ADDR_ONU_ID, 32'h0C3, "ONU_ID written after a short reset");
    expect_register(ADDR_CTRL, 32'h1, "CTRL after a short reset");
  endtask

  // reads and writes back to back, every result known
  task automatic back_to_back_sequence();
    bit write[$];
    logic [11:0] address[$];
    logic [31:0] wdata[$];
    logic [31:0] expected[$];
    bit error_expected[$];
    logic [31:0] rdata[$];
    bit slverr[$];
    logic [9:0] onu;
    logic [31:0] alloc;

    onu = other_onu();
    alloc = {1'b1, 17'b0, own_alloc[5]};
    write = '{1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 0, 0};
    address = '{ADDR_ONU_ID, ADDR_ONU_ID, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_ENABLE, 12'h020, ADDR_ONU_ID, ADDR_ALLOC_ID + 12'h14,
                ADDR_ALLOC_ID + 12'h14, ADDR_ID, ADDR_ONU_ID, ADDR_ONU_ID, ADDR_IRQ_ENABLE, ADDR_STATUS, ADDR_ID};
    wdata = '{32'(onu), 0, 0, 32'h15, 0, 0, 0, alloc, 0, 0, 32'(own_onu), 0, 32'h3F, 0, 0};
    expected = '{0, 32'(onu), ID_VALUE, 0, 32'h15, 0, 32'(onu), 0, alloc, ID_VALUE, 0, 32'(own_onu), 0, 32'h2, ID_VALUE};
    error_expected = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    apb_back_to_back(write, address, wdata, rdata, slverr);
    foreach (address[i]) begin
      if (slverr[i] != error_expected[i])
        error($sformatf("back-to-back access %0d, %s of 0x%03h: apb_pslverr %0d, expected %0d", i, write[i] ? "write" : "read",
                        address[i], slverr[i], error_expected[i]));
      else if (!write[i] && !slverr[i] && (address[i] == ADDR_STATUS ? rdata[i][1:0] : rdata[i]) != expected[i])
        error($sformatf("back-to-back access %0d, read of 0x%03h: expected 0x%08h, read 0x%08h", i, address[i], expected[i], rdata[i]));
    end
  endtask

  // a core reset that falls before or during back-to-back reads; every read that completes without
  // apb_pslverr returns its own register, and ONU_ID reads its old value until the reset clears it
  task automatic reads_across_core_reset(int length, int offset);
    bit write[$];
    logic [11:0] address[$];
    logic [31:0] wdata[$];
    logic [31:0] rdata[$];
    bit slverr[$];
    logic [31:0] onu;
    bit cleared;
    bit failed;
    string what;
    what = $sformatf("back-to-back reads with a %0d-cycle core reset %0d core cycles after the first setup phase", length, offset);
    onu = 32'(other_onu());
    write_register(ADDR_ONU_ID, onu);
    for (int i = 0; i < 10; i++) begin
      write.push_back(0);
      address.push_back(i % 2 ? ADDR_ONU_ID : ADDR_ID);
      wdata.push_back(0);
    end
    fork
      apb_back_to_back(write, address, wdata, rdata, slverr);
      begin
        wait (apb_psel);
        wait_core_cycles(offset);
        pulse_core_reset(length);
      end
    join
    cleared = 0;
    failed = 0;
    foreach (address[i]) begin
      if (slverr[i]) begin
        cleared = 1;
        failed = 1;
        continue;
      end
      if (address[i] == ADDR_ID && rdata[i] != ID_VALUE)
        error($sformatf("%s: read %0d of ID returned 0x%08h", what, i, rdata[i]));
      if (address[i] == ADDR_ONU_ID) begin
        if (rdata[i] == 0)
          cleared = 1;
        else if (cleared || rdata[i] != onu)
          error($sformatf("%s: read %0d of ONU_ID returned 0x%08h, expected 0x%03h or zero after the reset", what, i, rdata[i], onu));
      end
    end
    if (!failed && offset == 0 && length >= 30)
      error({what, ": no read ended with apb_pslverr"});
    if (slverr[address.size() - 1])
      error({what, ": the last read ended with apb_pslverr, long after the reset"});
    wait_apb_cycles(2);
    expect_register(ADDR_ONU_ID, 0, {what, ": ONU_ID after the reset"});
  endtask

  // an APB reset in the access phase of a read of ID, with the access held through the reset or dropped at once
  task automatic apb_reset_in_access(int offset, bit hold);
    logic [31:0] rdata;
    bit slverr;
    string what;
    what = $sformatf("APB reset %0d apb_clk cycles into a read, access %s", offset, hold ? "held" : "dropped");
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    @(posedge apb_clk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = ADDR_ID;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    repeat (offset) begin
      @(negedge apb_clk);
      if (apb_pready)
        error({what, ": bench: the read completed before the reset"});
      @(posedge apb_clk);
      #1;
    end
    apb_rst_n = 0;
    if (!hold) begin
      apb_psel = 0;
      apb_penable = 0;
    end
    // the reset reaches the APB logic through three synchronizer stages
    wait_apb_cycles(4);
    apb_reset_quiet = 1;
    wait_apb_cycles(8);
    apb_reset_quiet = 0;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_rst_n = 1;
    apb_busy = 0;
    @(posedge apb_clk);
    #1;
    apb_access(0, ADDR_ONU_ID, '0, rdata, slverr, 200);
    if (slverr || rdata != 32'(model.onu_id))
      error($sformatf("%s: the first read after it returned 0x%08h with apb_pslverr %0d, expected ONU_ID 0x%03h", what, rdata, slverr, model.onu_id));
    expect_register(ADDR_IRQ_ENABLE, 32'h3F, {what, ": IRQ_ENABLE"});
    check_irq_pin(1, what);
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    int lengths[3] = '{3, 5, 20};
    start_up();
    configure();
    set_cadence(1);
    sync_up();

    read_register(ADDR_ID, value);
    progress($sformatf("apb_reset: a read takes %0g apb_clk cycles from its setup phase", (access_end - access_start + 1) / APB_PERIOD));
    progress("apb_reset: core resets of 3, 5 and 20 cycles during APB writes and reads");
    foreach (lengths[l])
      for (int write = 0; write < 2; write++) begin
        outcomes = "";
        for (int offset = 0; offset <= 110; offset += 9)
          reset_during_access(write[0], lengths[l], offset);
        progress($sformatf("apb_reset: %2d-cycle resets at 0, 9, .. 108 cycles into a %s: %s (E apb_pslverr, w written, u undone)", lengths[l], write ? "write" : "read ", outcomes));
      end

    progress("apb_reset: reads back to back across core resets");
    for (int offset = 0; offset <= 240; offset += 16) begin
      reads_across_core_reset(4, offset);
      reads_across_core_reset(40, offset);
    end

    progress("apb_reset: APB reset in mid-traffic");
    configure();
    sync_up();
    back_to_back_sequence();
    stream_ready = READY_SHORT_GAPS;
    check_irq_pin(1, "before the APB reset");
    for (int i = 0; i < 6; i++)
      send(traffic_frame(120, 6, 30, 0));
    while (send_queue.size() > 3)
      @(posedge core_clk);
    fork
      apb_access(0, ADDR_ID, '0, rdata, slverr, 200);
      begin
        wait (apb_penable);
        wait_apb_cycles(1);
        #1;
        apb_rst_n = 0;
        wait_apb_cycles(4);
        apb_reset_quiet = 1;
        wait_apb_cycles(3);
        apb_reset_quiet = 0;
        #1;
        apb_rst_n = 1;
      end
    join
    // apb_access drives its setup phase one edge after it is called, so it is sampled at the second edge
    @(posedge apb_clk);
    #1;
    apb_access(0, ADDR_ONU_ID, '0, rdata, slverr, 200);
    if (slverr || rdata[9:0] != own_onu)
      error($sformatf("first access after the APB reset: read ONU_ID 0x%08h with apb_pslverr %0d, expected 0x%03h", rdata, slverr, own_onu));
    check_irq_pin(1, "after the APB reset");
    for (int offset = 0; offset < 4; offset++) begin
      apb_reset_in_access(offset, 1);
      apb_reset_in_access(offset, 0);
    end
    back_to_back_sequence();
    flush("APB reset in mid-traffic");

    progress("apb_reset: APB reset during a write");
    fork
      apb_access(1, ADDR_ONU_ID, 32'h155, rdata, slverr, 200);
      begin
        wait (apb_penable);
        #1;
        apb_rst_n = 0;
        wait_apb_cycles(4);
        #1;
        apb_rst_n = 1;
      end
    join
    wait_apb_cycles(4);
    read_register(ADDR_ONU_ID, value);
    if (value != 32'h155 && value != 32'(own_onu))
      error($sformatf("ONU_ID after an APB reset during its write: 0x%08h", value));
    model.onu_id = value[9:0];
    expect_register(ADDR_ID, ID_VALUE, "ID after the APB reset");

    // data words from an empty row, then a last write that leaves a non-zero word in the bridge
    write_register(ADDR_BITMAP_CMD, 32'h200 | 32'(SPARE_ROW));
    write_register(ADDR_BITMAP_DATA, 32'(STALE_ONU));

    // In capture mode the reset pin bypasses the synchronizer, so irq falls at the first apb_clk edge.
    progress("apb_reset: APB reset with test_mode set");
    check_irq_pin(1, "before the APB reset in test mode");
    @(posedge apb_clk);
    #1;
    test_mode = 1;
    apb_rst_n = 0;
    wait_apb_cycles(1);
    apb_reset_quiet = 1;
    wait_apb_cycles(3);
    apb_reset_quiet = 0;
    #1;
    apb_rst_n = 1;
    wait_apb_cycles(4);
    #1;
    test_mode = 0;

    // the core registers keep their values through an APB reset
    check_held_registers("APB reset in test mode", model.onu_id, 256'(STALE_ONU), SPARE_ROW, SPARE_ROW);
    stale_onu_message("APB reset in test mode");
    check_irq_pin(1, "after the APB reset in test mode");
    expect_register(ADDR_ONU_ID, 32'(model.onu_id), "ONU_ID after the APB reset in test mode");

    check_counters("apb_reset");
    figure("cycles", real'(cycle));
  endtask

  // header error check and frame sync
  task automatic test_hec();
    fs_frame f;
    xgem_frame x;
    alloc_structure s;
    logic [31:0] value;
    start_up();
    configure();
    set_cadence(1);
    sync_up();
    stream_ready = READY_SHORT_GAPS;
    expect_status(SYNC, "after sync");
    check_irq_pin(1, "sync gained");
    write_register(ADDR_IRQ_STATUS, 32'h3F);
    model.irq_status = '0;
    check_irq_pin(0, "IRQ_STATUS cleared");

    progress("hec: single-bit errors in every structure");
    for (int i = 0; i < 8; i++) begin
      f = frames.next();
      f.sfc_hec = (i % 2) ? HEC_CORRECTED : HEC_GOOD;
      f.header_hec = (i % 2) ? HEC_GOOD : HEC_CORRECTED;
      for (int k = 0; k < 8; k++) begin
        s = new((k % 2) ? own_alloc[$urandom_range(15, 0)] : other_alloc());
        s.hec = (k < 4) ? HEC_CORRECTED : (k == 5 && i % 2) ? HEC_BAD : HEC_GOOD;
        if (k % 3)
          f.part1.push_back(s);
        else
          f.part2.push_back(s);
      end
      for (int k = 0; k < 12; k++) begin
        x = add_xgem(f, k % 4 ? enabled_ports[k % 12] : disabled_ports[k % 4], $urandom_range(200, 1), 1, 2'($urandom_range(2, 0)));
        x.hec = (k % 3 == 0) ? HEC_CORRECTED : HEC_GOOD;
      end
      x = add_xgem(f, IDLE_PORT, 20, 1, 0);
      x.hec = HEC_CORRECTED;
      f.build();
      send(f);
    end
    send(idle_frame());
    wait_sent();
    drain("corrected structures");
    read_register(ADDR_SFC, value);
    if (value != model.local_sfc[31:0])
      error($sformatf("SFC reads 0x%08h, the local counter is 0x%08h", value, model.local_sfc[31:0]));

    progress("hec: uncorrectable XGEM header and FS header");
    f = frames.next();
    void'(add_xgem(f, enabled_ports[0], 100));
    x = add_xgem(f, enabled_ports[1], 100);
    x.hec = HEC_BAD;
    void'(add_xgem(f, enabled_ports[2], 100));
    f.build();
    send(f);
    send(traffic_frame(60, 4, 50, 0));
    f = traffic_frame(60, 4, 100, 1, 100);
    f.header_hec = HEC_BAD;
    f.build();
    send(f);
    send(frame_with(null, null, null, 3));
    send(frame_with(null, null, null, 3));
    send(idle_frame());
    wait_sent();
    drain("uncorrectable headers");
    expect_status(SYNC, "after an uncorrectable FS header");

    progress("hec: one bad SFC structure, then a counter mismatch");
    f = traffic_frame(60, 4, 50, 0);
    f.sfc_hec = HEC_BAD;
    f.build();
    send(f);
    send(frame_with(null, null, null, 3));
    f = frame_with(null, null, null, 3);
    f.sfc ^= 51'h40;
    f.build();
    send(f);
    send(frame_with(null, null, null, 3));
    send(idle_frame());
    wait_sent();
    drain("one bad SFC structure");
    expect_status(SYNC, "after single SFC misses");

    progress("hec: sync loss after two bad SFC structures");
    f = frames.next();
    f.sfc_hec = HEC_BAD;
    f.build();
    send(f);
    f = frame_with(null, null, null, 3);
    f.sfc ^= 51'h3;
    f.build();
    send(f);
    wait_sent();
    wait_core_cycles(20);
    expect_status(HUNT, "after two bad SFC structures");
    check_irq_pin(1, "sync lost");

    progress("hec: hunt, pre-sync, back to hunt, then sync");
    send(idle_frame());
    wait_sent();
    wait_core_cycles(20);
    expect_status(PRESYNC, "after one good SFC structure");
    f = idle_frame();
    f.sfc ^= 51'h10;
    f.build();
    send(f);
    wait_sent();
    wait_core_cycles(20);
    expect_status(HUNT, "after a mismatch in pre-sync");
    send(idle_frame());
    wait_sent();
    wait_core_cycles(20);
    expect_status(PRESYNC, "pre-sync again");
    send(frame_with(null, null, null, 3));
    wait_sent();
    wait_core_cycles(20);
    expect_status(SYNC, "sync again");
    send(frame_with(null, null, null, 3));
    flush("after resync");

    check_counters("hec");
    check_irq_status("hec");
    write_register(ADDR_IRQ_STATUS, 32'h3F);
    model.irq_status = '0;
    check_irq_pin(0, "IRQ_STATUS cleared at the end");
    figure("cycles", real'(cycle));
  endtask

  // ring, descriptor and other overflows
  task automatic test_backpressure();
    fs_frame f;
    longint ring_before;
    longint desc_before;
    longint ring_after;
    longint desc_after;
    int skipped_before;
    int admitted;
    longint dropped;
    logic [9:0] ids[$];
    start_up();
    configure();
    set_cadence(1);
    sync_up();

    progress("backpressure: random axis_tready with long low stretches");
    stream_ready = READY_LONG_GAPS;
    sdus.admission = ADMIT_OR_DROP;
    sdus.split_percent = 0;
    skipped_before = packets_skipped;
    read_counter(DROP_RING, ring_before);
    read_counter(DROP_DESC, desc_before);
    for (int i = 0; i < 12; i++)
      send(traffic_frame(150, 4, 30, 0));
    send(idle_frame());
    wait_sent();
    stream_ready = READY_HIGH;
    drain("random backpressure");
    read_counter(DROP_RING, ring_after);
    read_counter(DROP_DESC, desc_after);
    if (ring_after + desc_after - ring_before - desc_before != packets_skipped - skipped_before)
      error($sformatf("random backpressure: %0d packets missing, DROP_RING and DROP_DESC rose by %0d",
                      packets_skipped - skipped_before, ring_after + desc_after - ring_before - desc_before));
    progress($sformatf("backpressure: %0d packets dropped for room", packets_skipped - skipped_before));
    model.count_min[DROP_RING] = ring_after;
    model.count_max[DROP_RING] = ring_after;
    model.count_min[DROP_DESC] = desc_after;
    model.count_max[DROP_DESC] = desc_after;
    if (packets_skipped > skipped_before)
      model.flag(IRQ_XGEM_DROPPED);
    sdus.admission = ADMIT;
    sdus.split_percent = 70;

    progress("backpressure: ring overflow");
    stream_ready = READY_LOW;
    f = frames.next();
    void'(add_xgem(f, enabled_ports[0], 14000));
    void'(add_xgem(f, enabled_ports[1], 14000));
    begin
      xgem_frame x = add_xgem(f, enabled_ports[2], 6000);
      x.admission = NO_RING_ROOM;
    end
    f.build();
    send(f);
    send(idle_frame());
    wait_sent();
    wait_core_cycles(100);
    stream_ready = READY_HIGH;
    drain("ring overflow");

    progress("backpressure: descriptor queue overflow with small frames");
    stream_ready = READY_LOW;
    sdus.admission = ADMIT_OR_DROP;
    skipped_before = packets_skipped;
    read_counter(DROP_RING, ring_before);
    read_counter(DROP_DESC, desc_before);
    f = frames.next();
    for (int i = 0; i < 600; i++) begin
      xgem_frame x = add_xgem(f, enabled_ports[i % 12], $urandom_range(8, 1), 1, 2'($urandom_range(2, 0)));
      x.admission = ADMIT_OR_DROP;
    end
    f.build();
    send(f);
    send(idle_frame());
    wait_sent();
    wait_core_cycles(100);
    stream_ready = READY_HIGH;
    drain("descriptor overflow");
    read_counter(DROP_RING, ring_after);
    read_counter(DROP_DESC, desc_after);
    admitted = 600 - (packets_skipped - skipped_before);
    progress($sformatf("backpressure: %0d of 600 small frames admitted with axis_tready low", admitted));
    if (ring_after != ring_before)
      error($sformatf("descriptor overflow: DROP_RING rose by %0d with the ring nearly empty", ring_after - ring_before));
    if (desc_after - desc_before != packets_skipped - skipped_before)
      error($sformatf("descriptor overflow: %0d frames missing, DROP_DESC rose by %0d", packets_skipped - skipped_before, desc_after - desc_before));
    if (admitted < 1 || admitted == 600)
      error("descriptor overflow: 600 small frames with axis_tready low did not fill the descriptor queue");
    model.count_min[DROP_DESC] = desc_after;
    model.count_max[DROP_DESC] = desc_after;
    model.count_max[DROP_RING] = model.count_min[DROP_RING];
    if (packets_skipped > skipped_before)
      model.flag(IRQ_XGEM_DROPPED);
    sdus.admission = ADMIT;

    progress("backpressure: grant and PLOAM overflow during traffic");
    grant_ready = READY_LOW;
    grant_timing_exact = 0;
    stream_ready = READY_SHORT_GAPS;
    ids = '{own_onu, own_onu, own_onu, own_onu, own_onu, own_onu};
    f = ploam_frame(2, ids);
    send(f);
    for (int i = 0; i < 2; i++) begin
      f = frames.next();
      add_allocs(f, 0, 2, 0);
      for (int k = 0; k < 120; k++)
        add_allocs(f, 1, 3, 0);
      sdus.fill(f, 32 * 200 - f.overhead_bytes());
      f.min_words = 200;
      f.build();
      send(f);
    end
    send(idle_frame());
    wait_sent();
    wait_core_cycles(100);
    begin
      int first = model.grants.size() > 0 ? model.grants[0].number : 0;
      foreach (model.grants[i])
        model.grants[i].optional = model.grants[i].number >= first + 32 + 128 + 4;
    end
    grants_skipped = 0;
    grant_ready = READY_HIGH;
    drain("grant overflow");
    model.count(GRANT_DROP, grants_skipped);
    if (grants_skipped > 0)
      model.flag(IRQ_GRANT_DROPPED);
    else
      error("grant overflow: no grant was dropped");
    read_all_ploam("PLOAM overflow");

    progress("backpressure: recovery");
    stream_ready = READY_SHORT_GAPS;
    grant_timing_exact = 1;
    for (int i = 0; i < 6; i++)
      send(traffic_frame(150, 6, 30, 1));
    flush("recovery");
    read_all_ploam("recovery");
    check_counters("backpressure");
    check_irq_status("backpressure");
    figure("cycles", real'(cycle));

    // staging fills at three a cycle and spills only above 28 entries, so the output register
    // and 32 staging entries take the first 33 and the 34th finds staging full
    progress("backpressure: 34 grants in nine words with gnt_ready low");
    set_cadence(0, 1);
    grant_timing_exact = 0;
    grant_ready = READY_LOW;
    f = frames.next();
    add_allocs(f, 34, 0, 0);
    f.build();
    send(f);
    send(idle_frame());
    wait_sent();
    foreach (model.grants[i])
      model.grants[i].optional = 1;
    wait_core_cycles(100);
    grants_skipped = 0;
    skipped_grant_numbers.delete();
    grant_ready = READY_HIGH;
    drain("34 grants at four a cycle");
    read_counter(GRANT_DROP, dropped);
    if (grants_skipped != 1)
      error($sformatf("34 grants at four a cycle with gnt_ready low: %0d were not sent, the staging rule drops exactly the 34th", grants_skipped));
    else if (skipped_grant_numbers[0] != taken_grant_numbers[taken_grant_numbers.size() - 1] + 1)
      error($sformatf("34 grants at four a cycle with gnt_ready low: grant %0d was dropped, not the last one", skipped_grant_numbers[0]));
  endtask

  // bitmap rows and the four lookup lanes
  task automatic test_filter();
    fs_frame f;
    logic [15:0] port;
    int rows[$];
    start_up();
    configure();
    set_cadence(1);

    progress("filter: write and read back rows");
    rows = '{0, 8'h01, 8'h5A, 8'h7E, 8'hC3, 8'hFF};
    foreach (rows[r]) begin
      for (int b = 0; b < 256; b++)
        if (rows[r] != 8'h01 && rows[r] != 8'h5A && rows[r] != 8'hC3)
          model.port_enabled[256 * rows[r] + b] = 1'($urandom);
      write_row(rows[r]);
    end
    model.port_enabled[16'hFFFF] = 1;
    write_row(8'hFF);
    foreach (rows[r])
      check_row(rows[r]);
    expect_register(ADDR_BITMAP_CMD, 32'hFF, "BITMAP_CMD after a read command", 32'h3FF);

    progress("filter: lookups in every lane");
    sync_up();
    room_drops_begin();
    for (int v = 0; v < 3; v++) begin
      f = frames.next();
      for (int i = 0; i < 120; i++) begin
        int roll = $urandom_range(99, 0);
        port = roll < 40 ? {8'h7E, 8'($urandom)} : roll < 60 ? {8'h00, 8'($urandom)} : roll < 75 ? disabled_ports[$urandom_range(3, 0)] :
               roll < 85 ? IDLE_PORT : enabled_ports[$urandom_range(11, 0)];
        void'(add_xgem(f, port, port == IDLE_PORT ? 4 * $urandom_range(2, 0) : $urandom_range(24, 1), 1, port == IDLE_PORT ? 2'd0 : 2'd1));
      end
      may_drop(f);
      f.build();
      send(f);
    end
    flush("lookups in every lane");
    room_drops_end("lookups in every lane");

    // a row written with a random pattern and then its inverse, every bit looked up in every header lane
    progress("filter: every bit of a row in every header lane");
    begin
      logic [255:0] pattern;
      int row;
      row = 8'h3C;
      pattern = {8{$urandom}};
      pattern[97] = 1'b0;
      for (int polarity = 0; polarity < 2; polarity++) begin
        for (int b = 0; b < 256; b++)
          model.port_enabled[256 * row + b] = pattern[b] ^ polarity[0];
        write_row(row);
        f = frames.next();
        for (int lane = 0; lane < 4; lane++)
          for (int b = 0; b < 256; b++)
            in_lane(f, lane, fragment({8'(row), 8'(b)}, $urandom_range(4, 1), 1, 2'($urandom_range(2, 0))));
        f.build();
        send(f);
        wait_sent();
        wait_core_cycles(20);
      end
      flush("every bit in every lane");
    end

    progress("filter: port disabled and enabled between frames, ring wrap");
    port = enabled_ports[0];
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 4; i++) begin
        f = frames.next();
        for (int k = 0; k < 12; k++)
          void'(add_xgem(f, k % 3 ? enabled_ports[k % 12] : port, $urandom_range(1500, 200), 1, 2'($urandom_range(2, 0))));
        f.tail_idle_bytes = 64;
        f.build();
        send(f);
      end
      send(idle_frame());
      wait_sent();
      wait_core_cycles(50);
      set_port(port, step % 2);
    end
    flush("port enable and disable");

    progress("filter: a row written while headers arrive in every cycle");
    room_drops_begin();
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          f = frames.next();
          for (int k = 0; k < 200; k++)
            void'(add_xgem(f, enabled_ports[$urandom_range(11, 0)], $urandom_range(8, 1)));
          may_drop(f);
          f.build();
          send(f);
        end
        send(idle_frame());
        wait_sent();
      end
      begin
        wait_core_cycles(100);
        for (int b = 0; b < 256; b++)
          model.port_enabled[256 * 8'h7E + b] = 1'($urandom);
        write_row(8'h7E);
      end
    join
    flush("row write during lookups");
    room_drops_end("row write during lookups");
    check_row(8'h7E);

    check_counters("filter");
    check_irq_status("filter");
    figure("cycles", real'(cycle));
  endtask

  // register access types, reset values and events
  task automatic test_registers();
    longint count;
    fs_frame f;
    logic [11:0] unmapped[$];
    logic [11:0] misaligned[$];
    start_up();

    progress("registers: reset values");
    expect_register(ADDR_STATUS, 32'h4, "STATUS during the bitmap clear");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h1, "CTRL");
    expect_register(ADDR_ONU_ID, 0, "ONU_ID");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS");
    expect_register(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE");
    expect_register(ADDR_SFC, 0, "SFC");
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_ALLOC_ID + 12'(4 * i), 0, $sformatf("ALLOC_ID %0d", i));
    expect_register(ADDR_PLOAM_COUNT, 0, "PLOAM_COUNT");
    for (int k = 0; k < 8; k++)
      expect_register(ADDR_BITMAP_DATA + 12'(4 * k), 0, $sformatf("BITMAP_DATA %0d", k));
    expect_register(ADDR_BITMAP_CMD, 0, "BITMAP_CMD");
    for (int c = 0; c < int'(COUNTER_COUNT); c++) begin
      counter_e counter = counter_e'(c);
      expect_register(counter_address(counter), 0, counter.name());
    end
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the bitmap clear");

    progress("registers: read-write fields");
    write_register(ADDR_ONU_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ONU_ID, 32'h3FF, "ONU_ID written with ones");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE written with ones");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 16; i++)
      write_register(ADDR_ALLOC_ID + 12'(4 * i), 32'hFFFF_FFFF ^ 32'(i));
    for (int i = 0; i < 16; i++)
      expect_register(ADDR_ALLOC_ID + 12'(4 * i), 32'h8000_3FFF ^ 32'(i), $sformatf("ALLOC_ID %0d written with ones", i));
    for (int k = 0; k < 8; k++)
      write_register(ADDR_BITMAP_DATA + 12'(4 * k), 32'hA5C3_0000 + 32'(k));
    for (int k = 0; k < 8; k++)
      expect_register(ADDR_BITMAP_DATA + 12'(4 * k), 32'hA5C3_0000 + 32'(k), $sformatf("BITMAP_DATA %0d", k));
    write_register(ADDR_BITMAP_CMD, 32'h0000_00A7);
    expect_register(ADDR_BITMAP_CMD, 32'h0000_00A7, "BITMAP_CMD row");
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0, "CTRL with ENABLE cleared");
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h1, "CTRL with ENABLE set");

    progress("registers: read-only, unmapped and misaligned addresses");
    expect_slverr(1, ADDR_ID, 32'h0, "write of ID");
    expect_slverr(1, ADDR_STATUS, 32'hF, "write of STATUS");
    expect_slverr(1, ADDR_SFC, 32'h1234, "write of SFC");
    expect_slverr(1, ADDR_PLOAM_COUNT, 32'h3, "write of PLOAM_COUNT");
    expect_slverr(1, ADDR_PLOAM_DATA, 32'h3, "write of PLOAM_DATA");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_SFC, 0, "SFC after a write");
    expect_register(ADDR_PLOAM_COUNT, 0, "PLOAM_COUNT after a write");
    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h088, 12'h09C, 12'h0C4, 12'h0FC, 12'h154, 12'h200, 12'h800, 12'hFFC};
    misaligned = '{12'h001, 12'h006, 12'h009, 12'h043, 12'h0C2, 12'h101};
    foreach (unmapped[i]) begin
      expect_slverr(0, unmapped[i], 0, "read of an unmapped address");
      expect_slverr(1, unmapped[i], 32'hFFFF_FFFF, "write of an unmapped address");
    end
    foreach (misaligned[i]) begin
      expect_slverr(0, misaligned[i], 0, "read of a misaligned address");
      expect_slverr(1, misaligned[i], 32'hFFFF_FFFF, "write of a misaligned address");
    end
    expect_register(ADDR_ONU_ID, 32'h3FF, "ONU_ID after misaligned writes");
    expect_register(ADDR_ALLOC_ID, 32'h8000_3FFF, "ALLOC_ID 0 after misaligned writes");
    expect_register(ADDR_BITMAP_CMD, 32'h0000_00A7, "BITMAP_CMD after misaligned writes");

    progress("registers: events, counters and interrupts");
    configure();
    set_cadence(1);
    sync_up();
    stream_ready = READY_SHORT_GAPS;
    expect_register(ADDR_STATUS, 32'h2, "STATUS in sync");
    check_irq_pin(1, "sync gained with IRQ_ENABLE set");
    write_register(ADDR_IRQ_ENABLE, 32'h3E);
    check_irq_pin(0, "sync gained with its enable bit cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h3F);
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zeros");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    model.irq_status = '0;
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after write-one-to-clear");
    check_irq_pin(0, "IRQ_STATUS cleared");

    for (int i = 0; i < 3; i++)
      send(traffic_frame(100, 6, 40, 1, 100));
    flush("register traffic");
    read_all_ploam("register traffic");
    check_counters("registers, before the clear");
    for (int c = 0; c < int'(COUNTER_COUNT); c++) begin
      write_register(counter_address(counter_e'(c)), 32'hFFFF_FFFF);
      model.clear_counter(counter_e'(c));
    end
    packets_seen = 0;
    joined_seen = 0;
    grants_seen = 0;
    check_counters("registers, after the clear");

    // write-one-to-clear and counter clear against a stream of events
    progress("registers: clears against running events");
    f = frames.next();
    for (int k = 0; k < 300; k++)
      void'(add_xgem(f, disabled_ports[k % 4], $urandom_range(12, 1)));
    f.build();
    send(f);
    send(idle_frame());
    while (!(sending == f && send_index > 20))
      @(posedge core_clk);
    write_register(counter_address(FILTERED), 0);
    wait_sent();
    wait_core_cycles(50);
    read_counter(FILTERED, count);
    if (count == 0 || count >= 300)
      error($sformatf("FILTERED cleared during filtered traffic reads %0d, expected between 1 and 299", count));
    write_register(counter_address(FILTERED), 0);
    model.clear_counter(FILTERED);

    for (int i = 0; i < 8; i++) begin
      logic [9:0] ids[$];
      ids = '{own_onu};
      send(ploam_frame(1, ids));
    end
    send(idle_frame());
    while (send_queue.size() > 5)
      @(posedge core_clk);
    write_register(ADDR_IRQ_STATUS, 32'h4);
    wait_sent();
    wait_core_cycles(50);
    expect_register(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS bit 2 cleared while messages keep arriving", 32'h4);
    read_all_ploam("registers");
    flush("clears against running events");
    write_register(ADDR_IRQ_STATUS, 32'h3F);
    model.irq_status = '0;
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing every bit");
    check_irq_pin(0, "every bit cleared");
    check_counters("registers");
    figure("cycles", real'(cycle));
  endtask

  // egress during a burst of small frames
  // A ring read is refused only in a cycle in which the word in admission is
  // written to the read's bank, and the next written word goes to the next
  // bank. These frames are whole SDUs with no context, so a read waits at most
  // one cycle. A released packet then needs a cycle to reach an output slot, a
  // step for its first word, that refused cycle, a step for its beat, three
  // cycles to the slice and one to the port, eight in all, and later beats
  // leave at four in five cycles. A longer wait with axis_tready high, a
  // packet owed and words still arriving is a stall.
  localparam int STALL_LIMIT = 8;
  localparam int RELEASE_CYCLES = 16;
  localparam int LONG_PLI = 1500;
  localparam int LONG_SURE = 20;

  bit     burst_watch;
  bit     burst_ready[longint];
  bit     burst_moved[longint];
  longint burst_ended[int];

  always @(negedge core_clk)
    if (burst_watch) begin
      burst_ready[cycle + 1] = axis_tready;
      burst_moved[cycle + 1] = axis_tvalid && axis_tready;
      if (axis_tvalid && axis_tready && axis_tlast)
        burst_ended[int'(axis_tuser[92:75])] = cycle + 1;
    end

  // long SENDs, the first LONG_SURE of which fit the ring, then 8-byte frames two a word
  task automatic burst_case(string what, int long_count, int small_count, bit ready_late);
    fs_frame f;
    xgem_frame smalls[$];
    xgem_frame x;
    longint release_cycle;
    longint end_cycle;
    longint first_release;
    longint last_word;
    longint ready_edge;
    longint long_cost;
    longint owed[longint];
    int outstanding;
    int run;
    int longest;
    longint longest_end;
    int small_left;
    int small_floor;

    f = frames.next();
    for (int i = 0; i < long_count; i++) begin
      x = add_xgem(f, enabled_ports[i % 12], LONG_PLI, 1, 1);
      x.admission = (i < LONG_SURE) ? ADMIT : ADMIT_OR_DROP;
    end
    for (int i = 0; i < small_count; i++) begin
      x = add_xgem(f, enabled_ports[i % 12], 8, 1, 1);
      x.admission = ADMIT_OR_DROP;
      smalls.push_back(x);
    end
    f.build();

    burst_ready.delete();
    burst_moved.delete();
    burst_ended.delete();
    burst_watch = 1;
    room_drops_begin();
    stream_ready = ready_late ? READY_LOW : READY_HIGH;
    send(f);
    send(idle_frame());
    if (ready_late) begin
      while (f.word_cycle.size() <= smalls[200].first_word())
        @(posedge core_clk);
      stream_ready = READY_HIGH;
    end
    wait_sent();
    drain(what);
    burst_watch = 0;
    room_drops_end(what);

    // a packet that left is owed from its release to its last beat
    first_release = 64'h7FFF_FFFF_FFFF_FFFF;
    last_word = f.word_cycle[smalls[small_count - 1].last_word()];
    long_cost = 0;
    small_left = 0;
    foreach (f.xgems[i]) begin
      x = f.xgems[i];
      if (x.port == IDLE_PORT || !burst_ended.exists(int'(x.ifc())))
        continue;
      release_cycle = f.word_cycle[x.last_word()] + RELEASE_CYCLES;
      end_cycle = burst_ended[int'(x.ifc())];
      if (release_cycle < first_release)
        first_release = release_cycle;
      owed[release_cycle] = owed.exists(release_cycle) ? owed[release_cycle] + 1 : 1;
      owed[end_cycle] = owed.exists(end_cycle) ? owed[end_cycle] - 1 : -1;
      if (x.pli == LONG_PLI)
        long_cost += (5 * ((x.pli + 31) / 32) + 3) / 4 + 2;
      else
        small_left++;
    end

    outstanding = 0;
    run = 0;
    longest = 0;
    longest_end = 0;
    for (longint c = first_release; c <= last_word; c++) begin
      if (owed.exists(c))
        outstanding += owed[c];
      if (outstanding > 0 && burst_ready.exists(c) && burst_ready[c] && !burst_moved[c])
        run++;
      else
        run = 0;
      if (run > longest) begin
        longest = run;
        longest_end = c;
      end
    end
    progress($sformatf("%s: longest wait for a beat with axis_tready high and a packet owed %0d cycles (limit %0d)",
                       what, longest, STALL_LIMIT));
    if (longest > STALL_LIMIT)
      error($sformatf("%s: no beat left for %0d cycles up to cycle %0d, with axis_tready high, a packet owed and words arriving; the limit is %0d",
                      what, longest, longest_end, STALL_LIMIT));

    // a one-beat packet takes at most a step for its word, a refused cycle and a step for its beat
    ready_edge = first_release;
    while (ready_edge < last_word && !(burst_ready.exists(ready_edge) && burst_ready[ready_edge]))
      ready_edge++;
    small_floor = int'((last_word - ready_edge - long_cost) / 3);
    progress($sformatf("%s: %0d of %0d small frames left, at least %0d expected", what, small_left, small_count, small_floor));
    if (small_left < small_floor)
      error($sformatf("%s: %0d of %0d small frames left, at least %0d expected from the cycles with axis_tready high",
                      what, small_left, small_count, small_floor));
  endtask

  task automatic test_small_burst();
    start_up();
    configure();
    set_cadence(0, 1);
    sync_up();

    progress("small burst: one long SEND, then 4000 frames of 8 bytes, axis_tready high");
    burst_case("small burst", 1, 4000, 0);

    progress("small burst: the ring filled with axis_tready low, then 6000 frames of 8 bytes");
    burst_case("small burst after a full ring", 22, 6000, 1);

    check_counters("small burst");
    check_irq_status("small burst");
    figure("cycles", real'(cycle));
  endtask

  // run selection and watchdog
  initial begin
    real limit_us;
    error_count = 0;
    error_limit = 30;
    monitors_on = 0;
    apb_reset_quiet = 0;
    apb_busy = 0;
    grant_pending = 0;
    last_grant_transfer = -1000;
    grants_seen = 0;
    grants_skipped = 0;
    grant_latency_max = 0;
    grant_queued_max = 0;
    grant_queued_count = 0;
    grant_case_max = 0;
    grant_ready_low = 0;
    grant_timing_exact = 1;
    grant_idle_due = 0;
    grant_unexpected_said = 0;
    beat_pending = 0;
    beat_index = 0;
    packets_seen = 0;
    packets_skipped = 0;
    joined_seen = 0;
    stream_unexpected_said = 0;
    burst_watch = 0;
    core_reset_on = 1;
    reset_fall_edge = 0;
    reset_release_edge = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    model = new;
    frames = new;
    sdus = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_us = 400;
    fork
      begin
        #(limit_us * 1000.0);
        error($sformatf("watchdog: the run did not end within %0g us", limit_us));
        finish_run();
      end
    join_none
    #1;
    case (test_name)
      "workload":     test_workload();
      "grants":       test_grants();
      "headers":      test_headers();
      "ploam":        test_ploam();
      "reassembly":   test_reassembly();
      "cut":          test_cut();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "hec":          test_hec();
      "backpressure": test_backpressure();
      "filter":       test_filter();
      "registers":    test_registers();
      "small_burst":  test_small_burst();
      default:        error({"no test named ", test_name});
    endcase
    progress($sformatf("%s done: %0d packets, %0d grants", test_name, packets_seen, grants_seen));
    finish_run();
  end

endmodule
