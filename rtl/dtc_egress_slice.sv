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

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_index;
  logic [DEPTH-1:0] read_select;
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
      read_select <= DEPTH'(1);
      count       <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count     <= count_next;
      out_valid <= count_next != 3'd0;
    end
  end

  // output select
  always_comb begin
    out_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data |= entry[i] & {WIDTH{read_select[i]}};
    end
  end

endmodule
