module dtc_regs (
  input  logic             apb_clk,
  input  logic             apb_reset,
  input  logic             apb_reset_early,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             core_reset_early,
  input  logic             scan_en,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  output logic             cfg_enable,
  output logic [9:0]       cfg_onu_id,
  output logic [16*14-1:0] cfg_alloc_id,
  output logic [15:0]      cfg_alloc_valid,
  input  logic [1:0]       sync_state,
  input  logic [31:0]      sfc_local,

  input  logic             bm_clear_busy,
  output logic             bm_cmd_req,
  output logic             bm_cmd_write,
  output logic [7:0]       bm_cmd_row,
  output logic [255:0]     bm_wdata,
  input  logic             bm_cmd_ack,
  input  logic [255:0]     bm_rdata,

  output logic             ploam_rd_req,
  input  logic             ploam_rd_ack,
  input  logic             ploam_rd_err,
  input  logic [31:0]      ploam_rd_data,
  input  logic [4:0]       ploam_msg_count,

  input  logic             ev_sfc_corrected,
  input  logic             ev_sfc_bad,
  input  logic             ev_hdr_corrected,
  input  logic             ev_hdr_bad,
  input  logic             ev_sync_loss,
  input  logic             ev_sync_gain,
  input  logic             ev_frame_drop,
  input  logic [2:0]       ev_alloc_corrected,
  input  logic [2:0]       ev_alloc_bad,
  input  logic             ev_grant,
  input  logic [2:0]       ev_grant_drop,
  input  logic             ev_ploam_kept,
  input  logic             ev_ploam_drop,
  input  logic [2:0]       ev_xgem_corrected,
  input  logic             ev_xgem_bad,
  input  logic [2:0]       ev_filtered,
  input  logic [2:0]       ev_drop_ring,
  input  logic [2:0]       ev_drop_desc,
  input  logic [2:0]       ev_drop_cut,
  input  logic [2:0]       ev_frag_drop,
  input  logic             ev_packet,
  input  logic             ev_joined
);

  localparam logic [31:0] BLOCK_ID = 32'h0D7C0001;
  localparam int COUNTERS = 21;

  // apb side
  logic        request;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] hold_rdata;
  logic        hold_error;
  logic        core_irq;

  dtc_apb_bridge u_apb_bridge (
    .apb_clk         (apb_clk),
    .apb_reset       (apb_reset),
    .apb_reset_early (apb_reset_early),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .request         (request),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .core_rdata      (hold_rdata),
    .core_error      (hold_error),
    .core_irq        (core_irq)
  );

  // no reset on this synchronizer, so the ready flag is set from the real
  // request level and never from a reset value
  logic request_sync;

  dtc_sync u_request_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // address decode
  // the access registers are held by the APB side until the acknowledge is
  // seen, so they are stable whenever they are used here
  logic                 aligned;
  logic                 sel_id;
  logic                 sel_ctrl;
  logic                 sel_onu_id;
  logic                 sel_status;
  logic                 sel_irq_status;
  logic                 sel_irq_enable;
  logic                 sel_sfc;
  logic                 sel_alloc;
  logic                 sel_ploam_count;
  logic                 sel_ploam_data;
  logic                 sel_bitmap_data;
  logic                 sel_bitmap_cmd;
  logic                 sel_counter;
  logic [3:0]           alloc_index;
  logic [2:0]           bitmap_index;
  logic [4:0]           counter_index;

  assign aligned = access_addr[1:0] == 2'b00;
  assign alloc_index = access_addr[5:2];
  assign bitmap_index = access_addr[4:2];
  assign counter_index = access_addr[6:2];

  assign sel_id = access_addr == 12'h000;
  assign sel_ctrl = access_addr == 12'h004;
  assign sel_onu_id = access_addr == 12'h008;
  assign sel_status = access_addr == 12'h00C;
  assign sel_irq_status = access_addr == 12'h010;
  assign sel_irq_enable = access_addr == 12'h014;
  assign sel_sfc = access_addr == 12'h018;
  assign sel_alloc = aligned & (access_addr[11:6] == 6'h01);
  assign sel_ploam_count = access_addr == 12'h080;
  assign sel_ploam_data = access_addr == 12'h084;
  assign sel_bitmap_data = aligned & (access_addr[11:5] == 7'h05);
  assign sel_bitmap_cmd = access_addr == 12'h0C0;
  assign sel_counter = aligned & (access_addr[11:7] == 5'h02) & (counter_index < 5'(COUNTERS));

  logic mapped;
  logic read_only;
  logic access_error;
  logic ploam_read;

  assign mapped = sel_id | sel_ctrl | sel_onu_id | sel_status | sel_irq_status | sel_irq_enable | sel_sfc
                | sel_alloc | sel_ploam_count | sel_ploam_data | sel_bitmap_data | sel_bitmap_cmd | sel_counter;
  assign read_only = sel_id | sel_status | sel_sfc | sel_ploam_count | sel_ploam_data;
  assign access_error = ~mapped | (access_write & read_only);
  assign ploam_read = sel_ploam_data & ~access_write;

  // access control
  logic busy;
  logic wait_ploam;
  logic withdrawn;
  logic start;
  logic immediate;
  logic wait_done;
  logic finish;
  logic hold_load;
  logic write_enable;

  assign start = core_ready & request_sync & ~busy & ~acknowledge;
  assign immediate = access_error | ~(ploam_read | sel_bitmap_cmd);
  assign write_enable = start & access_write & ~access_error;

  assign wait_done = wait_ploam ? ploam_rd_ack : (bm_cmd_req ? bm_cmd_ack : ~bm_clear_busy);
  assign finish = busy & wait_done;

  // a request is taken only once it was seen low after a core reset, and an
  // access withdrawn while it waits (APB reset) is carried out without an
  // acknowledge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
      busy <= 1'b0;
      wait_ploam <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      ploam_rd_req <= 1'b0;
    end else begin
      if (~request_sync) begin
        core_ready <= 1'b1;
      end

      ploam_rd_req <= start & ploam_read & ~access_error;

      if (start) begin
        busy <= ~immediate;
        wait_ploam <= ploam_read;
        withdrawn <= 1'b0;
        acknowledge <= immediate;
      end else if (finish) begin
        busy <= 1'b0;
        acknowledge <= request_sync & ~withdrawn;
      end else begin
        if (busy & ~request_sync) begin
          withdrawn <= 1'b1;
        end
        if (~request_sync) begin
          acknowledge <= 1'b0;
        end
      end
    end
  end

  // bitmap command
  logic bitmap_command;
  logic bitmap_read_done;

  assign bitmap_command = write_enable & sel_bitmap_cmd & (access_wdata[8] | access_wdata[9]);
  assign bitmap_read_done = bm_cmd_req & bm_cmd_ack & ~bm_cmd_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bm_cmd_req <= 1'b0;
      bm_cmd_write <= 1'b0;
    end else if (bitmap_command) begin
      bm_cmd_req <= 1'b1;
      bm_cmd_write <= access_wdata[8];
    end else if (bm_cmd_ack) begin
      bm_cmd_req <= 1'b0;
    end
  end

  logic bitmap_row_clk;

  dtc_clock_gate u_bitmap_row_gate (
    .clk         (core_clk),
    .enable      (write_enable & sel_bitmap_cmd),
    .reset_early (core_reset_early),
    .test_enable (scan_en),
    .gated_clk   (bitmap_row_clk)
  );

  always_ff @(posedge bitmap_row_clk) begin
    if (core_reset) begin
      bm_cmd_row <= '0;
    end else if (write_enable & sel_bitmap_cmd) begin
      bm_cmd_row <= access_wdata[7:0];
    end
  end

  // bitmap data words
  logic [31:0] bitmap_data [8];

  for (genvar k = 0; k < 8; k++) begin : g_bitmap_data
    logic load;
    logic gated_clk;

    assign load = (write_enable & sel_bitmap_data & (bitmap_index == 3'(k))) | bitmap_read_done;

    dtc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .reset_early (core_reset_early),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [31:0] value;

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        value <= '0;
      end else if (bitmap_read_done) begin
        value <= bm_rdata[32*k +: 32];
      end else if (load) begin
        value <= access_wdata;
      end
    end

    assign bitmap_data[k] = value;
    assign bm_wdata[32*k +: 32] = value;
  end

  // alloc-id table
  logic [13:0] alloc_id [16];

  for (genvar i = 0; i < 16; i++) begin : g_alloc
    logic load;
    logic gated_clk;

    assign load = write_enable & sel_alloc & (alloc_index == 4'(i));

    dtc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (start),
      .reset_early (core_reset_early),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [13:0] value;
    logic        valid;

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        value <= '0;
        valid <= 1'b0;
      end else if (load) begin
        value <= access_wdata[13:0];
        valid <= access_wdata[31];
      end
    end

    assign alloc_id[i] = value;
    assign cfg_alloc_id[14*i +: 14] = value;
    assign cfg_alloc_valid[i] = valid;
  end

  // onu-id
  logic onu_id_clk;

  dtc_clock_gate u_onu_id_gate (
    .clk         (core_clk),
    .enable      (write_enable & sel_onu_id),
    .reset_early (core_reset_early),
    .test_enable (scan_en),
    .gated_clk   (onu_id_clk)
  );

  always_ff @(posedge onu_id_clk) begin
    if (core_reset) begin
      cfg_onu_id <= '0;
    end else if (write_enable & sel_onu_id) begin
      cfg_onu_id <= access_wdata[9:0];
    end
  end

  // control and interrupts
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_event;
  logic [5:0] irq_clear;

  assign irq_event[0] = ev_sync_gain;
  assign irq_event[1] = ev_sync_loss;
  assign irq_event[2] = ev_ploam_kept;
  assign irq_event[3] = |ev_grant_drop;
  assign irq_event[4] = ev_ploam_drop;
  assign irq_event[5] = (|ev_drop_ring) | (|ev_drop_desc) | (|ev_drop_cut);

  assign irq_clear = (write_enable & sel_irq_status) ? access_wdata[5:0] : 6'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_enable <= 1'b1;
      irq_status <= '0;
      irq_enable <= '0;
      core_irq <= 1'b0;
    end else begin
      if (write_enable & sel_ctrl) begin
        cfg_enable <= access_wdata[0];
      end
      if (write_enable & sel_irq_enable) begin
        irq_enable <= access_wdata[5:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // event counters
  logic [2:0]  event_source  [COUNTERS];
  logic [2:0]  counter_event [COUNTERS];
  logic [31:0] counter_value [COUNTERS];

  assign event_source[0] = {2'b0, ev_sfc_corrected};
  assign event_source[1] = {2'b0, ev_sfc_bad};
  assign event_source[2] = {2'b0, ev_hdr_corrected};
  assign event_source[3] = {2'b0, ev_hdr_bad};
  assign event_source[4] = {2'b0, ev_sync_loss};
  assign event_source[5] = {2'b0, ev_frame_drop};
  assign event_source[6] = ev_alloc_corrected;
  assign event_source[7] = ev_alloc_bad;
  assign event_source[8] = {2'b0, ev_grant};
  assign event_source[9] = ev_grant_drop;
  assign event_source[10] = {2'b0, ev_ploam_kept};
  assign event_source[11] = {2'b0, ev_ploam_drop};
  assign event_source[12] = ev_xgem_corrected;
  assign event_source[13] = {2'b0, ev_xgem_bad};
  assign event_source[14] = ev_filtered;
  assign event_source[15] = ev_drop_ring;
  assign event_source[16] = ev_drop_desc;
  assign event_source[17] = ev_drop_cut;
  assign event_source[18] = ev_frag_drop;
  assign event_source[19] = {2'b0, ev_packet};
  assign event_source[20] = {2'b0, ev_joined};

  // the events come from all over the block, so they are registered beside
  // the counters and counted one cycle later
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      counter_event <= '{default: '0};
    end else begin
      counter_event <= event_source;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    dtc_counter #(
      .EVENT_WIDTH (3)
    ) u_counter (
      .clk         (core_clk),
      .reset       (core_reset),
      .reset_early (core_reset_early),
      .scan_en     (scan_en),
      .access      (start),
      .clear       (write_enable & sel_counter & (counter_index == 5'(c))),
      .events      (counter_event[c]),
      .count       (counter_value[c])
    );
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_id) begin
      read_data = BLOCK_ID;
    end
    if (sel_ctrl) begin
      read_data = {31'b0, cfg_enable};
    end
    if (sel_onu_id) begin
      read_data = {22'b0, cfg_onu_id};
    end
    if (sel_status) begin
      read_data = {29'b0, bm_clear_busy, sync_state};
    end
    if (sel_irq_status) begin
      read_data = {26'b0, irq_status};
    end
    if (sel_irq_enable) begin
      read_data = {26'b0, irq_enable};
    end
    if (sel_sfc) begin
      read_data = sfc_local;
    end
    if (sel_alloc) begin
      read_data = {cfg_alloc_valid[alloc_index], 17'b0, alloc_id[alloc_index]};
    end
    if (sel_ploam_count) begin
      read_data = {27'b0, ploam_msg_count};
    end
    if (sel_bitmap_data) begin
      read_data = bitmap_data[bitmap_index];
    end
    if (sel_bitmap_cmd) begin
      read_data = {24'b0, bm_cmd_row};
    end
    if (sel_counter) begin
      read_data = counter_value[counter_index];
    end
  end

  // answer held for the apb side
  // the answer keeps its value through a core reset, because the APB side can
  // still sample it behind a late acknowledge
  logic hold_clk;

  assign hold_load = start | (finish & wait_ploam);

  dtc_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .reset_early (core_reset_early),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (start) begin
      hold_rdata <= read_data;
      hold_error <= access_error;
    end else if (hold_load) begin
      hold_rdata <= ploam_rd_data;
      hold_error <= ploam_rd_err;
    end
  end

endmodule
