module dtc_desc_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [3:0]   lane_elig,
  output logic [3:0]   lane_admit,
  input  logic [7:0]   lane_kind,
  input  logic [19:0]  lane_ctx,
  input  logic [11:0]  lane_pos,
  input  logic [39:0]  lane_span,
  input  logic [55:0]  lane_length,
  input  logic [7:0]   lane_key,
  input  logic [63:0]  lane_port,
  input  logic [3:0]   lane_fixed,
  input  logic [3:0]   lane_opt_nz,
  input  logic [3:0]   lane_cont,
  input  logic [71:0]  lane_ifc,
  input  logic         new_frame,
  input  logic [9:0]   start_addr,
  input  logic         free_request,
  input  logic [4:0]   free_ctx,
  output logic         free_push,

  input  logic         hold_valid,
  input  logic [4:0]   hold_entry,
  input  logic         skip_valid,
  input  logic [4:0]   skip_entry,

  input  logic         sfc_push,
  input  logic [50:0]  sfc_value,
  output logic         sfc_room,

  output logic [4:0]   tail,
  output logic         queue_room,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [1:0]   desc_kind,
  output logic [4:0]   desc_ctx,
  output logic [9:0]   desc_start_addr,
  output logic [3:0]   desc_start_lane,
  output logic [9:0]   desc_span,
  output logic [13:0]  desc_length,
  output logic [1:0]   desc_key,
  output logic [15:0]  desc_port,
  output logic         desc_fixed,
  output logic         desc_opt_nz,
  output logic         desc_cont_unknown,
  output logic [50:0]  desc_sfc,
  output logic [17:0]  desc_ifc
);

  localparam int ROWS       = 8;
  localparam int SFC_DEPTH  = 8;
  localparam int ENTRY_BITS = 84;

  // entry layout
  function automatic logic [ENTRY_BITS-1:0] pack(
    input logic [1:0]  kind,
    input logic [4:0]  ctx,
    input logic [9:0]  start,
    input logic [2:0]  pos,
    input logic [9:0]  span,
    input logic [13:0] length,
    input logic [1:0]  key,
    input logic [15:0] port,
    input logic        fixed,
    input logic        opt_nz,
    input logic        cont,
    input logic [17:0] ifc,
    input logic        first
  );
    return {kind, ctx, start, pos, span, length, key, port, fixed, opt_nz, cont, ifc, first};
  endfunction

  // admission against free entries
  // Eligible lanes take consecutive slots. A lane that finds no entry leaves none
  // for the lanes after it, which makes the slot against free entries exact.
  logic [5:0] level;
  logic [5:0] room;
  logic [1:0] slot [4];
  logic [2:0] elig_count;
  logic [2:0] pushes;

  assign room       = 6'd32 - level;
  assign queue_room = room != 6'd0;

  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int k = 0; k < 4; k++) begin
      slot[k]       = ahead[1:0];
      lane_admit[k] = lane_elig[k] && room > 6'(ahead);
      ahead         = ahead + 3'(lane_elig[k]);
    end
    elig_count = ahead;
  end

  assign free_push = free_request && lane_elig == 4'd0 && room != 6'd0;
  assign pushes    = (6'(elig_count) > room) ? room[2:0] : elig_count + 3'(free_push);

  // lane entries and bank selects
  // a FREE is pushed only when no lane is eligible, so its select is the same test
  logic [ENTRY_BITS-1:0] lane_entry [4];
  logic [3:0]            bank_write;
  logic [3:0]            bank_select [4];
  logic [2:0]            bank_row    [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_entry[k] = pack(lane_kind[2*k +: 2], lane_ctx[5*k +: 5], start_addr, lane_pos[3*k +: 3],
                           lane_span[10*k +: 10], lane_length[14*k +: 14], lane_key[2*k +: 2],
                           lane_port[16*k +: 16], lane_fixed[k], lane_opt_nz[k], lane_cont[k],
                           lane_ifc[18*k +: 18], new_frame && slot[k] == 2'd0);
    end
  end

  // bank b takes the slot at its offset from the tail
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - tail[1:0];
      for (int k = 0; k < 4; k++) begin
        bank_select[b][k] = lane_elig[k] && slot[k] == offset;
      end
      bank_write[b] = (elig_count > 3'(offset) && room > 6'(offset)) || (free_push && offset == 2'd0);
      bank_row[b]   = tail[4:2] + 3'(2'(b) < tail[1:0]);
    end
  end

  // write stage
  // Entries are written one cycle after admission, so the queue rows are not
  // loaded from the admission decision directly. The head reads only entries
  // that are written (stored), and the skip of a cut frame wins over the
  // write of its own entry in the same cycle.
  logic [ENTRY_BITS-1:0] write_lane [4];
  logic [4:0]            write_ctx;
  logic [3:0]            write_bank;
  logic [3:0]            write_select [4];
  logic                  write_free;
  logic [2:0]            write_row    [4];
  logic                  write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= '0;
    end else begin
      write_bank <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    write_ctx    <= free_ctx;
    write_select <= bank_select;
    write_free   <= lane_elig == 4'd0;
    write_row    <= bank_row;
  end

  // a lane entry can be admitted only from a valid word
  dtc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_valid),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_lane <= lane_entry;
  end

  logic [ENTRY_BITS-1:0] free_entry;
  logic [ENTRY_BITS-1:0] bank_data [4];

  assign free_entry = pack(2'd3, write_ctx, 10'd0, 3'd0, 10'd0, 14'd0, 2'd0, 16'd0, 1'b0, 1'b0, 1'b0,
                           18'd0, 1'b0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_data[b] = write_free ? free_entry : '0;
      for (int k = 0; k < 4; k++) begin
        bank_data[b] = bank_data[b] | (write_lane[k] & {ENTRY_BITS{write_select[b][k]}});
      end
    end
  end

  // storage
  logic [4:0]            tail_next;
  logic [ENTRY_BITS-1:0] entry [4][ROWS];
  logic [ROWS-1:0]       skip  [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic                  write;
      logic                  row_open;
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] value;

      assign write = write_bank[b] && write_row[b] == 3'(r);

      // the row that the write stage can load in this bank
      always_ff @(posedge clk) begin
        if (reset) begin
          row_open <= r == 0;
        end else begin
          row_open <= bank_row[b] == 3'(r);
        end
      end

      dtc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (row_open),
        .reset_early (reset_early),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (write) begin
          value <= bank_data[b];
        end
      end

      assign entry[b][r] = value;

      always_ff @(posedge clk) begin
        if (reset) begin
          skip[b][r] <= 1'b0;
        end else if (skip_valid && skip_entry == 5'(4*r + b)) begin
          skip[b][r] <= 1'b1;
        end else if (write) begin
          skip[b][r] <= 1'b0;
        end
      end
    end
  end

  // head
  // Descriptors reach the egress through two output slots. The head moves
  // into a free slot, and desc_ready only retires the current slot and turns
  // to the other one, so neither the pop nor the slot loads wait for it.
  logic [4:0]            head;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_skip;
  logic                  head_ready;
  logic                  pop;
  logic                  load;
  logic [5:0]            stored;
  logic [1:0]            slot_valid;
  logic                  current;
  logic                  fill;

  assign head_entry = entry[head[1:0]][head[4:2]];
  assign head_skip  = skip[head[1:0]][head[4:2]];
  assign head_ready = stored != 6'd0 && !(hold_valid && hold_entry == head);
  assign pop        = head_ready && (head_skip || !(&slot_valid));
  assign load       = pop && !head_skip;
  assign fill       = slot_valid[current] ? ~current : current;

  // outcomes of the late pushes and pop are prepared ahead
  logic [4:0] head_next;
  logic [4:0] tail_plus    [5];
  logic [5:0] level_plus   [5];
  logic [5:0] level_popped [5];
  logic [5:0] level_next;
  logic       filled;

  assign head_next = head + 5'd1;
  assign tail_next = tail_plus[pushes];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      tail_plus[i]    = tail + 5'(i);
      level_plus[i]   = level + 6'(i);
      level_popped[i] = level + 6'(i) - 6'd1;
    end
  end

  assign level_next = pop ? level_popped[pushes] : level_plus[pushes];

  // Kind, context and valid of the current slot are also kept as registers,
  // because the egress's clock-gate enables are taken from them.
  logic [1:0] slot_kind  [2];
  logic [4:0] slot_ctx   [2];
  logic [1:0] kind_next  [2];
  logic [4:0] ctx_next   [2];
  logic [1:0] valid_next;
  logic       current_next;

  always_comb begin
    current_next = desc_ready ? ~current : current;
    for (int n = 0; n < 2; n++) begin
      valid_next[n] = (load && fill == 1'(n)) || (slot_valid[n] && !(desc_ready && current == 1'(n)));
      kind_next[n]  = (load && fill == 1'(n)) ? head_entry[ENTRY_BITS-1 -: 2] : slot_kind[n];
      ctx_next[n]   = (load && fill == 1'(n)) ? head_entry[ENTRY_BITS-3 -: 5] : slot_ctx[n];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head       <= '0;
      tail       <= '0;
      level      <= '0;
      stored     <= '0;
      filled     <= 1'b0;
      slot_valid <= '0;
      current    <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      head       <= pop ? head_next : head;
      tail       <= tail_next;
      level      <= level_next;
      stored     <= level - 6'(pop);
      filled     <= level_next != 6'd0;
      slot_valid <= valid_next;
      current    <= current_next;
      desc_valid <= valid_next[current_next];
    end
  end

  always_ff @(posedge clk) begin
    slot_kind <= kind_next;
    slot_ctx  <= ctx_next;
    desc_kind <= kind_next[current_next];
    desc_ctx  <= ctx_next[current_next];
  end

  // superframe counters, one per frame in the queue
  // The entry at the tail is free unless the fifo is full, so it is loaded on
  // every cycle and the push only moves the tail.
  logic [50:0] sfc_fifo [SFC_DEPTH];
  logic [2:0]  sfc_head;
  logic [2:0]  sfc_tail;
  logic [3:0]  sfc_count;
  logic        sfc_pop;

  assign sfc_pop  = pop && head_entry[0];
  assign sfc_room = sfc_count != 4'(SFC_DEPTH);

  for (genvar i = 0; i < SFC_DEPTH; i++) begin : g_sfc
    logic        sfc_clk;
    logic [50:0] value;

    dtc_clock_gate u_sfc_gate (
      .clk         (clk),
      .enable      (sfc_tail == 3'(i) && !sfc_count[3]),
      .reset_early (reset_early),
      .test_enable (scan_en),
      .gated_clk   (sfc_clk)
    );

    always_ff @(posedge sfc_clk) begin
      value <= sfc_value;
    end

    assign sfc_fifo[i] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sfc_head  <= '0;
      sfc_tail  <= '0;
      sfc_count <= '0;
    end else begin
      sfc_head  <= sfc_head + 3'(sfc_pop);
      sfc_tail  <= sfc_tail + 3'(sfc_push);
      sfc_count <= sfc_count + 4'(sfc_push) - 4'(sfc_pop);
    end
  end

  // output slots
  // A slot holds the rest of an entry, with the start lane in place of pos
  // and the first bit, and the counter of its frame. popped_sfc is the counter
  // of the frame of the last loaded entry.
  localparam int SLOT_BITS = ENTRY_BITS - 7 + 51;

  logic [50:0] popped_sfc;
  logic [50:0] head_sfc;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] output_slot [2];
  logic [3:0]  head_lane;
  logic        slot_clk;

  assign head_sfc  = head_entry[0] ? sfc_fifo[sfc_head] : popped_sfc;
  assign head_lane = 4'(head_entry[ENTRY_BITS-18 -: 3]) + 4'd2;
  assign head_slot = {head_entry[ENTRY_BITS-8 -: 10], head_lane, head_entry[ENTRY_BITS-21:1], head_sfc};

  dtc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (filled),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (load) begin
      popped_sfc <= head_sfc;
    end
    for (int n = 0; n < 2; n++) begin
      if (load && fill == 1'(n)) begin
        output_slot[n] <= head_slot;
      end
    end
  end

  assign {desc_start_addr, desc_start_lane, desc_span, desc_length, desc_key, desc_port, desc_fixed, desc_opt_nz,
          desc_cont_unknown, desc_ifc, desc_sfc} = output_slot[current];

endmodule
