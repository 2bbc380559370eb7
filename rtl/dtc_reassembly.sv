module dtc_reassembly #(
  parameter int REASM_CONTEXTS = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,

  input  logic         pf_valid,
  input  logic         pf_sof,
  input  logic [255:0] pf_data,
  input  logic [50:0]  pf_sfc,
  input  logic         pf_frame_processed,
  input  logic         pf_frame_first,
  input  logic         pf_loss,
  input  logic         pf_lost,
  input  logic [3:0]   pf_lane_valid,
  input  logic [11:0]  pf_lane_pos,
  input  logic [55:0]  pf_lane_pli,
  input  logic [7:0]   pf_lane_key,
  input  logic [63:0]  pf_lane_port,
  input  logic [3:0]   pf_lane_lf,
  input  logic [3:0]   pf_lane_fixed,
  input  logic [3:0]   pf_lane_opt_nz,
  input  logic [71:0]  pf_lane_ifc,
  input  logic [3:0]   pf_lane_keep,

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
  output logic [17:0]  desc_ifc,

  input  logic         ring_rd_req,
  input  logic [9:0]   ring_rd_addr,
  output logic         ring_rd_grant,
  output logic [255:0] ring_rd_data,
  input  logic         ring_free_valid,
  input  logic [9:0]   ring_free_addr,

  input  logic         frag_req,
  input  logic         frag_we,
  input  logic [4:0]   frag_ctx,
  input  logic [6:0]   frag_entry,
  input  logic [127:0] frag_wdata,
  output logic [127:0] frag_rdata,

  input  logic         ctx_free_valid,
  input  logic [4:0]   ctx_free_id,

  output logic [2:0]   ev_drop_ring,
  output logic [2:0]   ev_drop_desc,
  output logic [2:0]   ev_drop_cut,
  output logic [2:0]   ev_frag_drop
);

  localparam int CONTEXTS = REASM_CONTEXTS;
  localparam int FRAG_MACROS = REASM_CONTEXTS / 2;
  localparam int MACRO_BITS  = $clog2(FRAG_MACROS);

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // s0: lane decode and port compares

  logic [3:0]            s0_keep;
  logic [3:0][9:0]       s0_span;
  logic [3:0]            s0_long;
  logic [3:0]            s0_first;
  logic [4*CONTEXTS-1:0] s0_eq;
  logic [15:0]           s0_xeq;
  logic [9:0]            s0_span_top;
  logic [16*CONTEXTS-1:0] context_port;
  logic [63:0]           s1_port;

  assign s0_keep = {4{pf_valid}} & pf_lane_valid & pf_lane_keep;

  // only the first header of a port in a word can match a context
  always_comb begin
    s0_span_top = '0;
    for (int k = 0; k < 4; k++) begin
      s0_span[k]  = 10'((13'(pf_lane_pos[3*k +: 3]) + 13'd1
                  + 13'((15'(pf_lane_pli[14*k +: 14]) + 15'd3) >> 2)) >> 3);
      s0_long[k]  = pf_lane_pli[14*k +: 14] > 14'd2048;
      if (s0_keep[k]) begin
        s0_span_top = s0_span[k];
      end
      s0_first[k] = s0_keep[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k && s0_keep[j] && pf_lane_port[16*j +: 16] == pf_lane_port[16*k +: 16]) begin
          s0_first[k] = 1'b0;
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        s0_eq[k*CONTEXTS + c] = s0_first[k] && pf_lane_port[16*k +: 16] == context_port[16*c +: 16];
      end
      for (int j = 0; j < 4; j++) begin
        s0_xeq[4*k + j] = s0_first[k] && pf_lane_port[16*k +: 16] == s1_port[16*j +: 16];
      end
    end
  end

  // s1 registers

  logic                  s1_valid;
  logic                  s1_sof;
  logic                  s1_loss;
  logic                  s1_lost;
  logic                  s1_processed;
  logic                  s1_first;
  logic [3:0]            s1_keep;
  logic [3:0]            s1_lf;
  logic [3:0]            s1_long;
  logic [4*CONTEXTS-1:0] s1_eq;
  logic [15:0]           s1_xeq;
  logic [255:0]          s1_data;
  logic [11:0]           s1_pos;
  logic [55:0]           s1_pli;
  logic [7:0]            s1_key;
  logic [3:0]            s1_fixed;
  logic [3:0]            s1_opt_nz;
  logic [71:0]           s1_ifc;
  logic [3:0][9:0]       s1_span;
  logic [9:0]            s1_span_top;
  logic [50:0]           s1_sfc;
  logic                  s1_clk;
  logic                  s1_sfc_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_loss  <= 1'b0;
      s1_lost  <= 1'b0;
      s1_keep  <= '0;
    end else begin
      s1_valid <= pf_valid;
      s1_sof   <= pf_valid & pf_sof;
      s1_loss  <= pf_loss;
      s1_lost  <= pf_valid & pf_lost;
      s1_keep  <= s0_keep;
    end
  end

  always_ff @(posedge clk) begin
    s1_processed <= pf_frame_processed;
    s1_first     <= pf_frame_first;
    s1_lf        <= pf_lane_lf;
    s1_long      <= s0_long;
    s1_eq        <= s0_eq;
    s1_xeq       <= s0_xeq;
  end

  dtc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (pf_valid),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data     <= pf_data;
    s1_pos      <= pf_lane_pos;
    s1_pli      <= pf_lane_pli;
    s1_key      <= pf_lane_key;
    s1_port     <= pf_lane_port;
    s1_fixed    <= pf_lane_fixed;
    s1_opt_nz   <= pf_lane_opt_nz;
    s1_ifc      <= pf_lane_ifc;
    s1_span     <= s0_span;
    s1_span_top <= s0_span_top;
  end

  dtc_clock_gate u_s1_sfc_gate (
    .clk         (clk),
    .enable      (pf_valid & pf_sof),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (s1_sfc_clk)
  );

  always_ff @(posedge s1_sfc_clk) begin
    s1_sfc <= pf_sfc;
  end

  // s1: context match and allocation, frame parity

  logic frame_parity;
  logic parity;

  assign parity = frame_parity ^ (s1_valid & s1_sof);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_parity <= 1'b0;
    end else begin
      frame_parity <= parity;
    end
  end

  logic [3:0]  lane_want;
  logic [3:0]  lane_may_want;
  logic [3:0]  lane_join;
  logic [3:0]  lane_stash;
  logic [19:0] lane_ctx;
  logic [3:0]  lane_rule_drop;
  logic [3:0]  lane_no_context;
  logic [3:0]  lane_admit;
  logic        free_request;
  logic [4:0]  free_id;
  logic        free_push;
  logic        cut;
  logic        cut_sof;
  logic        run_stash;
  logic        run_join;
  logic [4:0]  run_ctx;

  dtc_context_table #(
    .CONTEXTS (CONTEXTS)
  ) u_context_table (
    .clk             (clk),
    .reset           (reset),
    .reset_early     (reset_early),
    .scan_en         (scan_en),
    .parity          (parity),
    .parity_next     (parity ^ (pf_valid & pf_sof)),
    .sweep_frame     (s1_valid & s1_sof),
    .sweep_all       (s1_loss),
    .lane_valid      (s1_keep),
    .lane_lf         (s1_lf),
    .lane_long       (s1_long),
    .lane_port       (s1_port),
    .lane_eq         (s1_eq),
    .lane_xeq        (s1_xeq),
    .context_port    (context_port),
    .cut_stash       (cut_sof & run_stash),
    .cut_join        (cut & run_join),
    .cut_ctx         (run_ctx),
    .lane_admit      (lane_admit),
    .lane_want       (lane_want),
    .lane_may_want   (lane_may_want),
    .lane_join       (lane_join),
    .lane_stash      (lane_stash),
    .lane_ctx        (lane_ctx),
    .lane_rule_drop  (lane_rule_drop),
    .lane_no_context (lane_no_context),
    .free_request    (free_request),
    .free_id         (free_id),
    .free_queued     (free_push),
    .ctx_free_valid  (ctx_free_valid),
    .ctx_free_id     (ctx_free_id)
  );

  // s2 registers

  logic                  s2_valid;
  logic                  s2_sof;
  logic                  s2_loss;
  logic                  s2_lost;
  logic                  s2_processed;
  logic                  s2_first;
  logic [255:0]          s2_data;
  logic [11:0]           s2_pos;
  logic [55:0]           s2_pli;
  logic [7:0]            s2_key;
  logic [63:0]           s2_port;
  logic [3:0]            s2_fixed;
  logic [3:0]            s2_opt_nz;
  logic [71:0]           s2_ifc;
  logic [3:0][9:0]       s2_span;
  logic [9:0]            s2_span_top;
  logic [50:0]           frame_sfc;
  logic                  s2_clk;
  logic                  sfc_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_sof   <= 1'b0;
      s2_loss  <= 1'b0;
      s2_lost  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_sof   <= s1_sof;
      s2_loss  <= s1_loss;
      s2_lost  <= s1_lost;
    end
  end

  always_ff @(posedge clk) begin
    s2_processed <= s1_processed;
    s2_first     <= s1_first;
  end

  dtc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data     <= s1_data;
    s2_pos      <= s1_pos;
    s2_pli      <= s1_pli;
    s2_key      <= s1_key;
    s2_port     <= s1_port;
    s2_fixed    <= s1_fixed;
    s2_opt_nz   <= s1_opt_nz;
    s2_ifc      <= s1_ifc;
    s2_span     <= s1_span;
    s2_span_top <= s1_span_top;
  end

  // the counter stays valid for every word of the frame
  dtc_clock_gate u_sfc_gate (
    .clk         (clk),
    .enable      (s1_valid & s1_sof),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (sfc_clk)
  );

  always_ff @(posedge sfc_clk) begin
    frame_sfc <= s1_sfc;
  end

  // s2: frame state

  logic        cont_pending;
  logic        cont_flag;
  logic        sfc_pushed;
  logic        run_active;
  logic [9:0]  run_left;
  logic [10:0] run_rewind;
  logic [4:0]  run_entry;
  logic [10:0] alloc_ptr;
  logic [10:0] resv_ptr;
  logic [10:0] free_ptr;
  logic [3:0]  ring_ok;

  logic        sof;
  logic        cut_loss;
  logic        in_run;
  logic        run_ends;
  logic        run_holds;
  logic        cont_now;
  logic        sfc_pushed_now;
  logic [3:0]  lane_cut_now;
  logic [10:0] alloc_base;
  logic [10:0] alloc_next;

  // A frame start acts before the word it marks. A sync loss arrives with the
  // last word ahead of it and acts after that word. s2_sof is set only with
  // s2_valid, and is used alone to keep s2_valid's fanout off the cut.
  assign sof       = s2_sof;
  assign cut_sof   = run_active & sof;
  assign in_run    = run_active & ~cut_sof & s2_valid;
  assign run_ends  = in_run & (run_left == 10'd1);
  assign cut_loss  = run_active & ~cut_sof & ~run_ends & s2_loss;
  assign cut       = cut_sof | cut_loss;
  assign run_holds = run_active & ~cut & ~run_ends;
  assign cont_now  = sof ? cont_pending : cont_flag;
  assign sfc_pushed_now = sfc_pushed & ~sof;

  // a frame that starts in the loss word would be cut at once
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_cut_now[k] = s2_loss && s2_span[k] != 10'd0;
    end
  end

  // a cut frame gives back its words, except a first word that also holds an earlier frame
  assign alloc_base = cut_sof ? run_rewind : alloc_ptr;
  assign alloc_next = alloc_base + 11'd1;

  // s2: admission

  logic [4:0]  queue_tail;
  logic        queue_room;
  logic        sfc_room;
  logic        sfc_ok;
  logic [3:0]  lane_elig;
  logic [2:0]  elig_before [4];
  logic        any_admit;
  logic        written;
  logic [3:0]  lane_starts_run;
  logic        new_run;
  logic [3:0]  drop_ring;
  logic [3:0]  drop_cut;
  logic [3:0]  drop_desc;
  logic [3:0]  frag_drop;
  logic [7:0]  lane_kind;
  logic [3:0]  lane_cont;

  assign sfc_ok    = sfc_pushed_now | sfc_room;

  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int k = 0; k < 4; k++) begin
      lane_elig[k]   = lane_want[k] & ring_ok[k] & sfc_ok & ~lane_cut_now[k];
      elig_before[k] = ahead;
      ahead          = ahead + 3'(lane_elig[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_starts_run[k] = lane_admit[k] && s2_span[k] != 10'd0;
      drop_cut[k]       = lane_want[k] & lane_cut_now[k];
      drop_ring[k]      = lane_want[k] & ~lane_admit[k] & ~lane_cut_now[k] & ~ring_ok[k];
      drop_desc[k]      = lane_want[k] & ~lane_admit[k] & ~lane_cut_now[k] & ring_ok[k];
      frag_drop[k]      = lane_rule_drop[k];
      lane_kind[2*k +: 2] = lane_join[k] ? 2'd2 : lane_stash[k] ? 2'd1 : 2'd0;
      lane_cont[k]      = cont_now & ~lane_join[k];
    end
  end

  assign any_admit = |lane_admit;
  assign written   = in_run | any_admit;
  assign new_run   = |lane_starts_run;

  // s2: descriptor queue

  dtc_desc_queue u_desc_queue (
    .clk               (clk),
    .reset             (reset),
    .reset_early       (reset_early),
    .scan_en           (scan_en),
    .word_valid        (s2_valid),
    .lane_elig         (lane_elig),
    .lane_admit        (lane_admit),
    .lane_kind         (lane_kind),
    .lane_ctx          (lane_ctx),
    .lane_pos          (s2_pos),
    .lane_span         ({s2_span[3], s2_span[2], s2_span[1], s2_span[0]}),
    .lane_length       (s2_pli),
    .lane_key          (s2_key),
    .lane_port         (s2_port),
    .lane_fixed        (s2_fixed),
    .lane_opt_nz       (s2_opt_nz),
    .lane_cont         (lane_cont),
    .lane_ifc          (s2_ifc),
    .new_frame         (~sfc_pushed_now),
    .start_addr        (alloc_base[9:0]),
    .free_request      (free_request),
    .free_ctx          (free_id),
    .free_push         (free_push),
    .hold_valid        (run_active),
    .hold_entry        (run_entry),
    .skip_valid        (cut),
    .skip_entry        (run_entry),
    .sfc_push          (any_admit & ~sfc_pushed_now),
    .sfc_value         (frame_sfc),
    .sfc_room          (sfc_room),
    .tail              (queue_tail),
    .queue_room        (queue_room),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_kind         (desc_kind),
    .desc_ctx          (desc_ctx),
    .desc_start_addr   (desc_start_addr),
    .desc_start_lane   (desc_start_lane),
    .desc_span         (desc_span),
    .desc_length       (desc_length),
    .desc_key          (desc_key),
    .desc_port         (desc_port),
    .desc_fixed        (desc_fixed),
    .desc_opt_nz       (desc_opt_nz),
    .desc_cont_unknown (desc_cont_unknown),
    .desc_sfc          (desc_sfc),
    .desc_ifc          (desc_ifc)
  );

  // s2: running frame and ring pointers

  logic        next_first_taken;
  logic [4:0]  tail_plus [4];
  logic        next_stash;
  logic        next_join;
  logic [4:0]  next_ctx;
  logic [4:0]  next_entry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tail_plus[i] = queue_tail + 5'(i);
    end
  end

  // at most one lane starts a running frame
  always_comb begin
    next_first_taken = in_run;
    next_stash  = 1'b0;
    next_join   = 1'b0;
    next_ctx    = '0;
    next_entry  = '0;
    for (int k = 0; k < 4; k++) begin
      next_first_taken = next_first_taken | (lane_starts_run[k] & (elig_before[k] != 3'd0));
      next_stash  = next_stash | (lane_starts_run[k] & lane_stash[k]);
      next_join   = next_join | (lane_starts_run[k] & lane_join[k]);
      next_ctx    = next_ctx | ({5{lane_starts_run[k]}} & lane_ctx[5*k +: 5]);
      next_entry  = next_entry | ({5{lane_starts_run[k]}} & tail_plus[elig_before[k][1:0]]);
    end
  end

  // Egress gives back the words before its last descriptor's end. Freed words
  // count for admission one cycle after the free, which keeps the free compare
  // off the room paths.
  logic        free_wrap;
  logic [10:0] free_next;
  logic [10:0] limit;
  logic [10:0] run_end;

  assign free_wrap = ring_free_addr < free_ptr[9:0];
  assign free_next = ring_free_valid ? {free_ptr[10] ^ free_wrap, ring_free_addr} : free_ptr;
  assign limit     = {~free_ptr[10], free_ptr[9:0]};
  assign run_end   = alloc_next + 11'(s2_span_top);

  // room left after each outcome of admission, from both start pointers
  logic [10:0] room_hold;
  logic [10:0] room_alloc;
  logic [10:0] room_alloc_next;
  logic [10:0] room_alloc_run;
  logic [10:0] room_cut_hold;
  logic [10:0] room_cut_next;
  logic [10:0] room_cut_run;
  logic [10:0] room_base;
  logic [10:0] room_next;
  logic [10:0] room_run;

  assign room_hold       = limit - resv_ptr;
  assign room_alloc      = limit - alloc_ptr;
  assign room_alloc_next = limit + ~alloc_ptr;
  assign room_alloc_run  = limit + ~alloc_ptr + ~11'(s2_span_top) + 11'd1;
  assign room_cut_hold   = limit - run_rewind;
  assign room_cut_next   = limit + ~run_rewind;
  assign room_cut_run    = limit + ~run_rewind + ~11'(s2_span_top) + 11'd1;

  assign room_base = cut_sof ? room_cut_hold : room_alloc;
  assign room_next = cut_sof ? room_cut_next : room_alloc_next;
  assign room_run  = cut_sof ? room_cut_run : room_alloc_run;

  // The ring check of the next word is made here, one cycle early. Every
  // candidate room is compared with the next spans, and the admission result
  // only selects a compare. The header word needs a word of its own unless the
  // running frame holds it, hence the inclusive compare inside a run.
  logic        next_sof;
  logic [3:0]  ring_ok_next;

  assign next_sof = s1_valid & s1_sof;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [10:0] span;
      logic        hold_ok;
      logic        run_ok;
      span    = 11'(s1_valid ? s1_span[k] : s2_span[k]);
      hold_ok = s1_valid ? room_hold >= span : room_hold > span;
      run_ok  = s1_valid ? room_run >= span : room_run > span;
      if (cut_loss) begin
        ring_ok_next[k] = room_cut_hold > span;
      end else if (new_run) begin
        if (next_sof) begin
          ring_ok_next[k] = next_first_taken ? room_next > span : room_base > span;
        end else begin
          ring_ok_next[k] = run_ok;
        end
      end else if (run_holds) begin
        ring_ok_next[k] = next_sof ? room_cut_hold > span : hold_ok;
      end else begin
        ring_ok_next[k] = written ? room_next > span : room_base > span;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_ptr <= '0;
      ring_ok  <= '1;
    end else begin
      free_ptr <= free_next;
      ring_ok  <= ring_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cont_pending <= 1'b0;
      cont_flag    <= 1'b0;
      sfc_pushed   <= 1'b0;
      run_active   <= 1'b0;
      run_left     <= '0;
      run_rewind   <= '0;
      run_stash    <= 1'b0;
      run_join     <= 1'b0;
      run_ctx      <= '0;
      run_entry    <= '0;
      alloc_ptr    <= '0;
      resv_ptr     <= '0;
    end else begin
      if (sof) begin
        cont_flag    <= cont_pending;
        cont_pending <= ~s2_processed | s2_first | s2_lost | s2_loss | (|lane_no_context);
      end else begin
        cont_pending <= cont_pending | s2_lost | s2_loss | (|lane_no_context);
      end
      sfc_pushed <= sfc_pushed_now | any_admit;

      run_active <= run_holds | new_run;
      if (new_run) begin
        run_left   <= s2_span_top;
        run_rewind <= next_first_taken ? alloc_next : alloc_base;
        run_stash  <= next_stash;
        run_join   <= next_join;
        run_ctx    <= next_ctx;
        run_entry  <= next_entry;
      end else if (in_run) begin
        run_left <= run_left - 10'd1;
      end

      if (cut_loss) begin
        alloc_ptr <= run_rewind;
        resv_ptr  <= run_rewind;
      end else begin
        alloc_ptr <= written ? alloc_next : alloc_base;
        if (new_run) begin
          resv_ptr <= run_end;
        end else if (!run_holds) begin
          resv_ptr <= written ? alloc_next : alloc_base;
        end
      end
    end
  end

  // events, counted a cycle after admission
  logic [3:0] dropped_ring;
  logic [3:0] dropped_desc;
  logic [3:0] dropped_cut;
  logic       dropped_run;
  logic [3:0] dropped_frag;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_ring <= '0;
      dropped_desc <= '0;
      dropped_cut  <= '0;
      dropped_run  <= 1'b0;
      dropped_frag <= '0;
      ev_drop_ring <= '0;
      ev_drop_desc <= '0;
      ev_drop_cut  <= '0;
      ev_frag_drop <= '0;
    end else begin
      dropped_ring <= drop_ring;
      dropped_desc <= drop_desc;
      dropped_cut  <= drop_cut;
      dropped_run  <= cut;
      dropped_frag <= frag_drop;
      ev_drop_ring <= count4(dropped_ring);
      ev_drop_desc <= count4(dropped_desc);
      ev_drop_cut  <= count4(dropped_cut) + 3'(dropped_run);
      ev_frag_drop <= count4(dropped_frag);
    end
  end

  // ring write stage
  logic         write_valid;
  logic [9:0]   write_addr;
  logic [255:0] write_data;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= written;
    end
  end

  // A run word and an admitted lane both need a valid s2 word. Address and
  // data load with every valid word and matter only with write_valid, which
  // keeps the admission result off their enables.
  dtc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= alloc_base[9:0];
    write_data <= s2_data;
  end

  // read request stage
  // A granted read is registered and reaches its bank in the next cycle, so the
  // macro inputs come from registers. A read is refused when the word now in
  // s2 may be written to the same bank in that cycle. Only the checks that come
  // from registers are used, so the refusal is known before the admission
  // result, and a header that is sure to be dropped for room leaves the bank free.
  logic [3:0] lane_may_write;
  logic       may_write;
  logic       read_valid;
  logic [9:0] read_addr;

  assign lane_may_write = lane_may_want & ring_ok & ~lane_cut_now;
  assign may_write      = s2_valid & (run_active | (sfc_ok & queue_room & (|lane_may_write)));
  assign ring_rd_grant  = ring_rd_req & ~(may_write & alloc_base[1:0] == ring_rd_addr[1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ring_rd_grant;
    end
  end

  // the address counts only with read_valid
  always_ff @(posedge clk) begin
    read_addr <= ring_rd_addr;
  end

  // ring banks
  // a write owns its bank for the cycle, and a read never meets it there
  logic [1:0]   read_bank;
  logic [255:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    read_bank <= read_addr[1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_ring_bank
    logic       bank_write;
    logic       bank_enable;
    logic [7:0] bank_addr;

    assign bank_write  = write_valid && write_addr[1:0] == 2'(b);
    assign bank_enable = bank_write || (read_valid && read_addr[1:0] == 2'(b));
    assign bank_addr   = bank_write ? write_addr[9:2] : read_addr[9:2];

    for (genvar h = 0; h < 2; h++) begin : g_half
      dtc_sram_sp_256x128 u_ring (
        .clk    (clk),
        .enable (bank_enable),
        .write  (bank_write),
        .addr   (bank_addr),
        .wdata  (write_data[255-128*h -: 128]),
        .rdata  (bank_rdata[b][255-128*h -: 128])
      );
    end
  end

  // register the bank mux before the long run to the egress
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid;
    end
  end

  dtc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ring_rd_data <= bank_rdata[read_bank];
  end

  // fragment store, two contexts per macro
  logic [MACRO_BITS-1:0] frag_read_macro;
  logic [127:0] frag_macro_rdata [FRAG_MACROS];

  always_ff @(posedge clk) begin
    if (frag_req) begin
      frag_read_macro <= frag_ctx[MACRO_BITS:1];
    end
  end

  for (genvar n = 0; n < FRAG_MACROS; n++) begin : g_frag
    dtc_sram_sp_256x128 u_frag (
      .clk    (clk),
      .enable (frag_req && frag_ctx[4:1] == 4'(n)),
      .write  (frag_we),
      .addr   ({frag_ctx[0], frag_entry}),
      .wdata  (frag_wdata),
      .rdata  (frag_macro_rdata[n])
    );
  end

  assign frag_rdata = frag_macro_rdata[frag_read_macro];

endmodule
