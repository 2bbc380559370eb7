module dtc_bwmap (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,
  input  logic             scan_en,

  input  logic             sec_valid,
  input  logic [7:0]       sec_kind,
  input  logic [3:0]       sec_part2,
  input  logic [203:0]     sec_struct,
  input  logic [3:0]       sec_struct_ok,
  input  logic [3:0]       sec_struct_fixed,
  input  logic [11:0]      sec_sfc,

  input  logic [16*14-1:0] cfg_alloc_id,
  input  logic [15:0]      cfg_alloc_valid,

  output logic             gnt_valid,
  input  logic             gnt_ready,
  output logic [63:0]      gnt_data,

  output logic [2:0]       ev_alloc_corrected,
  output logic [2:0]       ev_alloc_bad,
  output logic             ev_grant,
  output logic [2:0]       ev_grant_drop
);

  localparam int STAGING_ENTRIES = 32;
  localparam int SPILL_LEVEL = 28;
  localparam int QUEUE_ENTRIES = 128;
  localparam int FIFO_ENTRIES = 4;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // alloc-id match
  logic [3:0]  alloc_slot;
  logic [3:0]  hit;
  logic [51:0] slot_word [4];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [50:0] fields;
    logic [15:0] equal;

    assign fields = sec_struct[51*s +: 51];
    assign alloc_slot[s] = sec_valid & (sec_kind[2*s +: 2] == 2'd1);

    for (genvar i = 0; i < 16; i++) begin : g_entry
      assign equal[i] = cfg_alloc_valid[i] & (cfg_alloc_id[14*i +: 14] == fields[50:37]);
    end

    assign hit[s] = alloc_slot[s] & sec_struct_ok[s] & (|equal);

    // alloc-id, start time, grant size, burst profile, dbru, ploamu, fwi, part
    assign slot_word[s] = {fields[50:37], fields[34:19], fields[18:3], fields[1:0],
                           fields[36], fields[35], fields[2], sec_part2[s]};
  end

  logic [3:0]  match_hit;
  logic [51:0] match_word [4];
  logic [11:0] match_sfc;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_hit <= '0;
      ev_alloc_corrected <= '0;
      ev_alloc_bad <= '0;
    end else begin
      match_hit <= hit;
      ev_alloc_corrected <= count_ones(alloc_slot & sec_struct_ok & sec_struct_fixed);
      ev_alloc_bad <= count_ones(alloc_slot & ~sec_struct_ok);
    end
  end

  logic match_clk;

  dtc_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (|hit),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    for (int s = 0; s < 4; s++) begin
      match_word[s] <= slot_word[s];
    end
    match_sfc <= sec_sfc;
  end

  // compaction into staging
  // grants that don't fit in the entries free at the start of the cycle are
  // dropped, newest first, and the pop of the cycle is left out to keep
  // gnt_ready off this path
  logic [5:0]  occupancy;
  logic [4:0]  write_ptr;
  logic [STAGING_ENTRIES-1:0] read_select;
  logic [2:0]  room;
  logic [1:0]  rank [4];
  logic [3:0]  accept;
  logic [2:0]  accepted;
  logic [63:0] compact [4];

  assign room = (occupancy <= 6'(STAGING_ENTRIES - 4)) ? 3'd4 : 3'(STAGING_ENTRIES - occupancy);

  always_comb begin
    logic [1:0] count;

    count = '0;
    for (int s = 0; s < 4; s++) begin
      rank[s] = count;
      accept[s] = match_hit[s] & ({1'b0, count} < room);
      count = count + 2'(match_hit[s]);
    end
  end

  assign accepted = count_ones(accept);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [51:0] word;

      word = '0;
      for (int s = 0; s < 4; s++) begin
        if (match_hit[s] & (rank[s] == 2'(k))) begin
          word = word | match_word[s];
        end
      end
      compact[k] = {word, match_sfc};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_grant_drop <= '0;
    end else begin
      ev_grant_drop <= count_ones(match_hit) - accepted;
    end
  end

  // staging entries
  logic [63:0] staging [STAGING_ENTRIES];
  logic [4:0]  write_next;

  assign write_next = write_ptr + 5'(accepted);

  for (genvar i = 0; i < STAGING_ENTRIES; i++) begin : g_staging
    logic [4:0]  offset;
    logic        load;
    logic        window;
    logic        gated_clk;
    logic [63:0] value;

    assign offset = 5'(i) - write_ptr;
    assign load = offset < 5'(accepted);

    // the four entries from the write pointer, one cycle ahead
    always_ff @(posedge clk) begin
      if (reset) begin
        window <= i < 4;
      end else begin
        window <= 5'(5'(i) - write_next) < 5'd4;
      end
    end

    dtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (window & (|match_hit)),
      .reset_early (reset_early),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        value <= compact[offset[1:0]];
      end
    end

    assign staging[i] = value;
  end

  logic [63:0] staging_head;

  // the read pointer is kept one-hot to keep its fanout off the head mux path
  always_comb begin
    staging_head = '0;
    for (int i = 0; i < STAGING_ENTRIES; i++) begin
      staging_head = staging_head | ({64{read_select[i]}} & staging[i]);
    end
  end

  // path selection
  // past the spill level a grant that the output register can't take goes to
  // the fifo, the macro is written only while the fifo is full, and later
  // grants follow the same path until both are empty, which keeps the order
  logic       spill;
  logic [7:0] queue_count;
  logic [6:0] queue_write_ptr;
  logic [6:0] queue_read_ptr;
  logic [2:0] fifo_count;
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic       read_pending;
  logic       queue_empty;
  logic       fifo_full;
  logic       direct;
  logic       staging_full;
  logic       macro_read;
  logic       macro_write;

  assign queue_empty = queue_count == 8'd0;
  assign fifo_full = fifo_count == 3'(FIFO_ENTRIES);
  assign direct = ~spill | (queue_empty & (fifo_count == 3'd0) & ~read_pending);
  assign staging_full = occupancy > 6'(SPILL_LEVEL);
  assign macro_read = ~queue_empty & ((fifo_count + 3'(read_pending)) < 3'(FIFO_ENTRIES));
  assign macro_write = ~direct & (occupancy != 6'd0) & ~macro_read & (queue_count != 8'(QUEUE_ENTRIES))
                     & (~queue_empty | fifo_full);

  // output register
  // gnt_ready arrives late, so every control that depends on it is computed
  // for both of its values (index 1 with the link ready) and gnt_ready selects
  // near the registers and clock gates. The candidates are kept as nets because
  // abc takes every input as early and otherwise folds gnt_ready deep into the
  // cones again.
  logic       source_valid;
  logic [1:0] output_free;
  (* keep *) logic [1:0] output_load;
  logic [1:0] fifo_push;
  logic [1:0] fifo_pop;
  logic [1:0] staging_pop;
  logic [5:0] occupancy_in;
  (* keep *) logic [1:0] fifo_direct;
  (* keep *) logic [1:0][5:0] occupancy_next;
  (* keep *) logic [1:0][2:0] fifo_count_next;
  (* keep *) logic [1:0][1:0] fifo_write_next;
  (* keep *) logic [1:0][1:0] fifo_read_next;
  (* keep *) logic [1:0][FIFO_ENTRIES-1:0] fifo_load;
  (* keep *) logic [1:0] select_enable;

  assign source_valid = direct ? (occupancy != 6'd0) : (fifo_count != 3'd0);
  assign output_free = {1'b1, ~gnt_valid};
  assign occupancy_in = occupancy + 6'(accepted);

  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    assign output_load[ready] = output_free[ready] & source_valid;
    assign fifo_direct[ready] = (occupancy != 6'd0) & queue_empty & ~read_pending & ~fifo_full
                              & (direct ? (staging_full & ~output_free[ready]) : 1'b1);
    assign fifo_push[ready] = read_pending | fifo_direct[ready];
    assign fifo_pop[ready] = output_load[ready] & ~direct;
    assign staging_pop[ready] = (output_load[ready] & direct) | macro_write | fifo_direct[ready];

    assign occupancy_next[ready] = staging_pop[ready] ? occupancy_in - 6'd1 : occupancy_in;
    assign fifo_count_next[ready] = fifo_count + 3'(fifo_push[ready]) - 3'(fifo_pop[ready]);
    assign fifo_write_next[ready] = fifo_write_ptr + 2'(fifo_push[ready]);
    assign fifo_read_next[ready] = fifo_read_ptr + 2'(fifo_pop[ready]);

    for (genvar j = 0; j < FIFO_ENTRIES; j++) begin : g_fifo_load
      assign fifo_load[ready][j] = fifo_push[ready] & (fifo_write_ptr == 2'(j));
    end

    assign select_enable[ready] = staging_pop[ready];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
      write_ptr <= '0;
      spill <= 1'b0;
      queue_count <= '0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      fifo_count <= '0;
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      read_pending <= 1'b0;
      gnt_valid <= 1'b0;
      ev_grant <= 1'b0;
    end else begin
      occupancy <= occupancy_next[gnt_ready];
      write_ptr <= write_next;
      spill <= fifo_direct[gnt_ready] | ~direct;
      queue_count <= queue_count + 8'(macro_write) - 8'(macro_read);
      queue_write_ptr <= queue_write_ptr + 7'(macro_write);
      queue_read_ptr <= queue_read_ptr + 7'(macro_read);
      fifo_count <= fifo_count_next[gnt_ready];
      fifo_write_ptr <= fifo_write_next[gnt_ready];
      fifo_read_ptr <= fifo_read_next[gnt_ready];
      read_pending <= macro_read;
      gnt_valid <= gnt_ready ? source_valid : (gnt_valid | source_valid);
      ev_grant <= gnt_valid & gnt_ready;
    end
  end

  // staging read pointer
  logic select_clk;

  dtc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable[gnt_ready]),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (reset) begin
      read_select <= STAGING_ENTRIES'(1);
    end else if (select_enable[gnt_ready]) begin
      read_select <= {read_select[STAGING_ENTRIES-2:0], read_select[STAGING_ENTRIES-1]};
    end
  end

  // grant queue macro
  logic [63:0] queue_rdata;

  dtc_sram_sp_128x64 u_grant_queue (
    .clk    (clk),
    .enable (macro_read | macro_write),
    .write  (macro_write),
    .addr   (macro_read ? queue_read_ptr : queue_write_ptr),
    .wdata  (staging_head),
    .rdata  (queue_rdata)
  );

  // output fifo
  logic [63:0] fifo_input;
  logic [63:0] fifo [FIFO_ENTRIES];

  assign fifo_input = read_pending ? queue_rdata : staging_head;

  for (genvar j = 0; j < FIFO_ENTRIES; j++) begin : g_fifo
    logic        gated_clk;
    logic [63:0] value;

    // the entry at the write pointer stays open, and gnt_ready only selects its load
    dtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write_ptr == 2'(j)),
      .reset_early (reset_early),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (fifo_load[gnt_ready][j]) begin
        value <= fifo_input;
      end
    end

    assign fifo[j] = value;
  end

  logic output_clk;

  // open while staging or the fifo holds a grant
  dtc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((occupancy != 6'd0) | (fifo_count != 3'd0)),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load[gnt_ready]) begin
      gnt_data <= direct ? staging_head : fifo[fifo_read_ptr];
    end
  end

endmodule
