module dtc_egress_slice #(
  parameter int WIDTH = 382
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The upstream sends a beat only while fewer than four are held or on
  // their way. in_valid therefore never meets a full slice.

  localparam int DEPTH     = 4;
  localparam int COPIES    = 16;
  localparam int COPY_BITS = (WIDTH + COPIES - 1) / COPIES;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_index;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             pop;

  // entries are written in turn and never moved, so out_ready reaches only
  // the read select, the count and the valid flag
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    dtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_index == 2'(i)),
      .reset_early (reset_early),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // pointers and count
  assign pop        = out_valid & out_ready;
  assign count_next = count + 3'(in_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      count       <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 2'd1;
      end
      count     <= count_next;
      out_valid <= count_next != 3'd0;
    end
  end

  // read select copies
  // The output data leave through a select mux with 350 ps to the port, so
  // the one-hot read select is kept as one copy per 24 bits instead of one
  // flop behind a buffer tree of 382 loads.
  logic [DEPTH-1:0] read_copy [COPIES];

  (* keep *) always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (reset) begin
        read_copy[c] <= DEPTH'(1);
      end else if (pop) begin
        read_copy[c] <= {read_copy[c][DEPTH-2:0], read_copy[c][DEPTH-1]};
      end
    end
  end

  // output select
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      out_data[b] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        out_data[b] |= entry[i][b] & read_copy[b / COPY_BITS][i];
      end
    end
  end

endmodule
