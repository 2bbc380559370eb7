// Logic of the late change that is written against the frozen netlist. Inputs ending in _n
// are register QN outputs, and inputs named frozen_* are data inputs of the frozen registers,
// whose logic is kept. eco/fragment.map ties each port to its register.
module dtc_eco_fragment (
  input  logic [11:0] access_addr_n,
  input  logic        core_ready_n,
  input  logic        request_sync_n,
  input  logic        busy_n,
  input  logic        acknowledge_n,
  input  logic [1:0]  key_valid_n,
  input  logic [31:0] key_drop_count_n,
  input  logic [31:0] frozen_rdata,
  input  logic        frozen_error,
  output logic [31:0] rdata,
  output logic        error,

  input  logic [7:0]  lane_key_n,
  input  logic [3:0]  frozen_keep,
  output logic [3:0]  keep,

  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        reset_stage_n,
  input  logic        pf_valid_n,
  input  logic        key_lost_n,
  input  logic        frozen_lost,
  output logic        lost
);

  // register file access
  logic [11:0] addr;
  logic [1:0]  key_valid;
  logic        start;
  logic        read_id;
  logic        read_key_valid;
  logic        read_key_drop;

  assign addr = ~access_addr_n;
  assign key_valid = ~key_valid_n;
  assign start = ~core_ready_n & ~request_sync_n & busy_n & acknowledge_n;
  assign read_id = start & (addr == 12'h000);
  assign read_key_valid = start & (addr == 12'h0C4);
  assign read_key_drop = start & (addr == 12'h154);

  // The frozen read mux and error flag are kept. Both new addresses read 0 there and are
  // flagged as unmapped, so their data is ORed in and their error cleared.
  always_comb begin
    rdata = frozen_rdata;
    if (read_id) begin
      rdata[1:0] = 2'b10;
    end
    if (read_key_valid) begin
      rdata[2:1] = key_valid;
    end
    if (read_key_drop) begin
      rdata = rdata | ~key_drop_count_n;
    end
  end

  assign error = frozen_error & ~(read_key_valid | read_key_drop);

  // key check on the lane keep bits
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0] key;

    assign key = ~lane_key_n[2*k +: 2];
    assign keep[k] = frozen_keep[k] & ~(key == 2'd1 & ~key_valid[0]) & ~(key == 2'd2 & ~key_valid[1]);
  end

  // loss flag of a key drop with LF = 0
  logic reset;

  assign reset = test_mode ? ~core_rst_n : ~reset_stage_n;
  assign lost = frozen_lost | (~pf_valid_n & ~key_lost_n & ~reset);

endmodule
