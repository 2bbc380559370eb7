module dtc_frame_sync (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic         dec_sof,
  input  logic [255:0] dec_data,

  input  logic         cfg_enable,

  output logic         sec_valid,
  output logic         sec_sof,
  output logic [255:0] sec_data,
  output logic [7:0]   sec_kind,
  output logic [3:0]   sec_part2,
  output logic [3:0]   sec_ploam_first,
  output logic [203:0] sec_struct,
  output logic [3:0]   sec_struct_ok,
  output logic [3:0]   sec_struct_fixed,
  output logic         sec_payload_first,
  output logic [50:0]  sec_sfc,
  output logic         sec_frame_processed,
  output logic         sec_frame_first,
  output logic         sec_loss,

  output logic [1:0]   sync_state,
  output logic [31:0]  sfc_local,
  output logic         ev_sfc_corrected,
  output logic         ev_sfc_bad,
  output logic         ev_hdr_corrected,
  output logic         ev_hdr_bad,
  output logic         ev_sync_loss,
  output logic         ev_sync_gain,
  output logic         ev_frame_drop
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_ALLOC = 2'd1;
  localparam logic [1:0] KIND_PLOAM = 2'd2;
  localparam logic [1:0] KIND_PAYLOAD = 2'd3;

  // D0 input register
  logic         d0_valid;
  logic         d0_sof;
  logic [255:0] d0_data;
  logic         d0_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      d0_valid <= 1'b0;
      d0_sof <= 1'b0;
    end else begin
      d0_valid <= dec_valid;
      d0_sof <= dec_valid & dec_sof;
    end
  end

  dtc_clock_gate u_d0_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (d0_clk)
  );

  always_ff @(posedge d0_clk) begin
    d0_data <= dec_data;
  end

  // slot decoders
  logic [203:0] slot_fields;
  logic [3:0]   slot_corrected;
  logic [3:0]   slot_bad;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    // verilator lint_off PINCONNECTEMPTY
    dtc_hec u_hec (
      .structure (d0_data[255-64*s -: 64]),
      .fields    (slot_fields[51*s +: 51]),
      .good      (),
      .corrected (slot_corrected[s]),
      .bad       (slot_bad[s])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // D1 register
  logic         d1_valid;
  logic         d1_sof;
  logic [255:0] d1_data;
  logic [203:0] d1_struct;
  logic [3:0]   d1_ok;
  logic [3:0]   d1_fixed;
  logic         d1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
      d1_sof <= 1'b0;
    end else begin
      d1_valid <= d0_valid;
      d1_sof <= d0_sof;
    end
  end

  dtc_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (d0_valid),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_data <= d0_data;
    d1_struct <= slot_fields;
    d1_ok <= ~slot_bad;
    d1_fixed <= slot_corrected;
  end

  // sync state and local counter
  logic [1:0]  state;
  logic        missed;
  logic        first_pending;
  logic        frame_processed;
  logic        frame_first;
  logic [50:0] local_count;
  logic [50:0] expected_count;

  logic [50:0] sfc_value;
  logic        frame_start;
  logic        sfc_ok;
  logic        sfc_match;
  logic        header_checked;
  logic        processed_start;
  logic        first_start;
  logic        gain;
  logic        loss_sfc;
  logic        loss_enable;
  logic [1:0]  state_next;

  assign sfc_value = d1_struct[50:0];

  assign frame_start = d1_valid & d1_sof & cfg_enable;
  assign sfc_ok = d1_ok[0];
  assign sfc_match = sfc_ok & (sfc_value == expected_count);

  assign header_checked = (state != HUNT) & sfc_match;
  assign processed_start = frame_start & header_checked & d1_ok[1];
  assign gain = frame_start & (state == PRESYNC) & sfc_match;
  assign first_start = processed_start & (gain | first_pending);
  assign loss_sfc = frame_start & (state == SYNC) & ~sfc_match & missed;
  assign loss_enable = ~cfg_enable & (state != HUNT);

  always_comb begin
    state_next = state;
    if (!cfg_enable) begin
      state_next = HUNT;
    end else if (frame_start) begin
      case (state)
        HUNT: state_next = sfc_ok ? PRESYNC : HUNT;
        PRESYNC: state_next = sfc_match ? SYNC : HUNT;
        default: state_next = (sfc_match | ~missed) ? SYNC : HUNT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HUNT;
      missed <= 1'b0;
      first_pending <= 1'b0;
      frame_processed <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      state <= state_next;

      if (frame_start) begin
        missed <= (state == SYNC) & ~sfc_match;
        first_pending <= (gain | first_pending) & ~processed_start & (state_next == SYNC);
      end

      if (!cfg_enable) begin
        missed <= 1'b0;
        first_pending <= 1'b0;
        frame_processed <= 1'b0;
        frame_first <= 1'b0;
      end else if (d1_valid & d1_sof) begin
        frame_processed <= processed_start;
        frame_first <= first_start;
      end
    end
  end

  logic count_load;
  logic count_clk;

  assign count_load = frame_start & ((state != HUNT) | sfc_ok);

  dtc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      local_count <= '0;
    end else if (count_load && state == HUNT) begin
      local_count <= sfc_value;
    end else if (count_load) begin
      local_count <= expected_count;
    end
  end

  // expected_count is only compared after hunt has loaded it
  always_ff @(posedge count_clk) begin
    if (state == HUNT) begin
      expected_count <= sfc_value + 51'd1;
    end else begin
      expected_count <= expected_count + 51'd1;
    end
  end

  // frame layout
  logic [10:0] part1_length;
  logic [10:0] part2_length;
  logic [7:0]  ploam_count;
  logic [12:0] part1_end_start;
  logic [12:0] ploam_end_start;
  logic [12:0] part2_end_start;
  logic [12:0] part1_end;
  logic [12:0] ploam_end;
  logic [12:0] part2_end;
  logic [12:0] ploam_next;
  logic [10:0] word_index;
  logic        layout_clk;

  assign part1_length = d1_struct[101:91];
  assign part2_length = d1_struct[90:80];
  assign ploam_count = d1_struct[79:72];

  assign part1_end_start = 13'(part1_length) + 13'd2;
  assign ploam_end_start = part1_end_start + 13'(ploam_count) * 13'd6;
  assign part2_end_start = ploam_end_start + 13'(part2_length);

  dtc_clock_gate u_layout_gate (
    .clk         (clk),
    .enable      (d1_valid & d1_sof),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (layout_clk)
  );

  always_ff @(posedge layout_clk) begin
    part1_end <= part1_end_start;
    ploam_end <= ploam_end_start;
    part2_end <= part2_end_start;
  end

  // slot kinds of this word
  logic sec_clk;

  dtc_clock_gate u_sec_gate (
    .clk         (clk),
    .enable      (d1_valid),
    .reset_early (reset_early),
    .test_enable (scan_en),
    .gated_clk   (sec_clk)
  );

  logic [12:0] part1_end_now;
  logic [12:0] ploam_end_now;
  logic [12:0] part2_end_now;
  logic [12:0] ploam_next_now;
  logic [10:0] word_now;
  logic        processed_now;
  logic [7:0]  kind;
  logic [3:0]  part2;
  logic [3:0]  ploam_first;
  logic        payload_first;

  assign part1_end_now = d1_sof ? part1_end_start : part1_end;
  assign ploam_end_now = d1_sof ? ploam_end_start : ploam_end;
  assign part2_end_now = d1_sof ? part2_end_start : part2_end;
  assign ploam_next_now = d1_sof ? part1_end_start : ploam_next;
  assign word_now = d1_sof ? 11'd0 : word_index;
  assign processed_now = d1_sof ? processed_start : frame_processed & cfg_enable;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [12:0] slot;
      slot = {word_now, 2'(s)};
      kind[2*s +: 2] = KIND_NONE;
      part2[s] = 1'b0;
      ploam_first[s] = 1'b0;
      if (processed_now && slot >= 13'd2) begin
        if (slot < part1_end_now) begin
          kind[2*s +: 2] = KIND_ALLOC;
        end else if (slot < ploam_end_now) begin
          kind[2*s +: 2] = KIND_PLOAM;
          ploam_first[s] = (slot == ploam_next_now);
        end else if (slot < part2_end_now) begin
          kind[2*s +: 2] = KIND_ALLOC;
          part2[s] = 1'b1;
        end else begin
          kind[2*s +: 2] = KIND_PAYLOAD;
        end
      end
    end
  end

  assign payload_first = processed_now & (part2_end_now[12:2] == word_now);

  // a PLOAM message is six slots long, so at most one starts in a word
  always_ff @(posedge sec_clk) begin
    if (|ploam_first) begin
      ploam_next <= ploam_next_now + 13'd6;
    end else begin
      ploam_next <= ploam_next_now;
    end
  end

  // the word index saturates, so slots past the layout stay payload
  always_ff @(posedge sec_clk) begin
    if (reset) begin
      word_index <= '0;
    end else if (word_now != 11'h7ff) begin
      word_index <= word_now + 11'd1;
    end
  end

  // section outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      sec_valid <= 1'b0;
      sec_loss <= 1'b0;
      ev_sfc_corrected <= 1'b0;
      ev_sfc_bad <= 1'b0;
      ev_hdr_corrected <= 1'b0;
      ev_hdr_bad <= 1'b0;
      ev_sync_loss <= 1'b0;
      ev_sync_gain <= 1'b0;
      ev_frame_drop <= 1'b0;
    end else begin
      sec_valid <= d1_valid;
      sec_loss <= loss_sfc | loss_enable;
      ev_sfc_corrected <= frame_start & d1_fixed[0];
      ev_sfc_bad <= frame_start & ~(sfc_ok & ((state == HUNT) | sfc_match));
      ev_hdr_corrected <= frame_start & header_checked & d1_fixed[1];
      ev_hdr_bad <= frame_start & header_checked & ~d1_ok[1];
      ev_sync_loss <= loss_sfc | (~cfg_enable & (state == SYNC));
      ev_sync_gain <= gain;
      ev_frame_drop <= frame_start & (state != HUNT) & ~processed_start;
    end
  end

  always_ff @(posedge sec_clk) begin
    if (reset) begin
      sec_sof <= 1'b0;
      sec_kind <= '0;
      sec_payload_first <= 1'b0;
      sec_frame_processed <= 1'b0;
      sec_frame_first <= 1'b0;
    end else begin
      sec_sof <= d1_sof;
      sec_kind <= kind;
      sec_payload_first <= payload_first;
      sec_frame_processed <= processed_now;
      sec_frame_first <= d1_sof ? first_start : frame_first & cfg_enable;
    end
  end

  always_ff @(posedge sec_clk) begin
    sec_data <= d1_data;
    sec_part2 <= part2;
    sec_ploam_first <= ploam_first;
    sec_struct <= d1_struct;
    sec_struct_ok <= d1_ok;
    sec_struct_fixed <= d1_fixed;
  end

  assign sec_sfc = local_count;
  assign sync_state = state;
  assign sfc_local = local_count[31:0];

endmodule
