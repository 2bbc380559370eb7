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

  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        reset_stage_n,

  input  logic [3:0]  key_drop_n,
  input  logic [3:0]  frozen_keep_next,
  output logic [3:0]  keep_next,

  input  logic [3:0]  lane_key_drop_n,
  input  logic [3:0]  lane_lf_n,
  input  logic [47:0] lane_eq_n,
  input  logic [15:0] lane_xeq_n,
  input  logic [11:0] match_old_n,
  input  logic [3:0]  match_new_any_n,
  input  logic [3:0]  frozen_multi,
  output logic [3:0]  multi,
  input  logic [3:0]  frozen_no_context,
  output logic [3:0]  no_context,

  input  logic [3:0]  admit_key_drop_n,
  input  logic [3:0]  admit_multi_n,
  input  logic [3:0]  admit_hit_n,
  input  logic [3:0]  frozen_frag_drop,
  output logic [3:0]  frag_drop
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

  // reassembly reset
  logic reset;

  assign reset = test_mode ? ~core_rst_n : ~reset_stage_n;

  // key-dropped lanes are matched, but never allocate or want admission
  assign keep_next = frozen_keep_next & key_drop_n;

  // a key-dropped lane that meets a context is refused as a multiple match
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic hit;

    assign hit = (|(~lane_eq_n[12*k +: 12] & ~match_old_n)) | (|(~lane_xeq_n[4*k +: 4] & ~match_new_any_n));
    assign multi[k] = frozen_multi[k] | ~lane_key_drop_n[k];
    assign no_context[k] = frozen_no_context[k] | (~reset & ~lane_key_drop_n[k] & lane_lf_n[k] & ~hit);
    assign frag_drop[k] = frozen_frag_drop[k] & ~(~admit_key_drop_n[k] & ~admit_multi_n[k] & ~admit_hit_n[k]);
  end

endmodule
