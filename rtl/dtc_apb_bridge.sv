module dtc_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_reset_early,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        request,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    DONE
  } state_t;

  state_t state;
  logic [1:0] armed;

  // core_clk signals
  // no reset on these synchronizers, so the first request after an APB reset
  // waits for the real acknowledge level
  logic acknowledge_sync;
  logic ready_sync;

  dtc_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  dtc_sync u_ready_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (core_ready),
    .q     (ready_sync)
  );

  dtc_sync u_irq_sync (
    .clk   (apb_clk),
    .reset (apb_reset),
    .d     (core_irq),
    .q     (irq)
  );

  // a new request waits for the previous acknowledge to fall, also after an
  // abort
  logic start;
  logic abort;
  logic complete;

  assign start = (state == IDLE) & apb_psel & apb_penable & ~acknowledge_sync;

  // ready is judged only from samples taken after the request rose, so a stale
  // low flag can't abort an access that the core then performs
  assign abort = (state == PENDING) & armed[1] & ~ready_sync;
  assign complete = (state == PENDING) & (abort | acknowledge_sync);

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state <= IDLE;
      request <= 1'b0;
      armed <= 2'b00;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PENDING;
            request <= 1'b1;
            armed <= 2'b00;
          end
        end
        PENDING: begin
          armed <= {armed[0], 1'b1};
          if (complete) begin
            state <= DONE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= abort | core_error;
          end
        end
        default: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // access held for the core side
  logic access_clk;

  dtc_clock_gate u_access_gate (
    .clk         (apb_clk),
    .enable      (start),
    .reset_early (apb_reset_early),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= apb_pwrite;
    access_addr <= apb_paddr;
    access_wdata <= apb_pwdata;
  end

  // read data
  logic rdata_clk;

  dtc_clock_gate u_rdata_gate (
    .clk         (apb_clk),
    .enable      (complete),
    .reset_early (apb_reset_early),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (apb_reset | abort) begin
      apb_prdata <= '0;
    end else if (complete) begin
      apb_prdata <= core_rdata;
    end
  end

endmodule
