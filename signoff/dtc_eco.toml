include = "signoff/dtc.limits.toml"
design = "designs/dtc_eco.json"
patience = 4

# the ECO database and the patched RTL resynthesized, from the ECO stage
[files]
synth = "build/eco/dtc/1_synth.v"
odb = "build/eco/dtc/6_final.odb"
gds = "build/eco/dtc/6_final.gds"

# The ECO starts from the signed-off database of the frozen revision and keeps its
# outline, pins, macros and named cells in place, and its clock tree.
[frozen]
start = "build/dtc/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = [
  # synthesized gates have numbered names that a resynthesis does not keep, and the
  # ECO removes or replaces those of the bit select, the register decode and the read mux
  "_*",
  # drop count and key-drop lane bits of the port filter, and the key-drop bits of the
  # reassembly match and admission stages, new sinks of the lane leaves
  "u_port_filter.ev_key_drop*",
  "u_port_filter.pf_lane_key_drop*",
  "u_reassembly.s1_key_drop*",
  "u_reassembly.u_context_table.a_key_drop*",
  # KEY_VALID, and the KEY_DROP counter with its event register, its clock gate and
  # the gate's reset copy, new cells and sinks beside the register file; the event array
  # is flattened from its last element, so the new event register takes the names of
  # bits 0 to 2 and the old registers of the array keep theirs under shifted meanings
  "u_regs.cfg_key_valid*",
  "u_regs.counter_event*",
  "u_regs.g_counter*21*u_counter*",
  # spare cells taken into use: a spare flop is renamed to the register it becomes, and a
  # spare gate can change its master and move in legalization
  "spare_*",
  # clock buffer between the new counter's gate and its flops
  "clkbuf_eco*",
  # repair buffers of the frozen flow that sat in the replaced cones and are removed with
  # the dead gates
  "place*",
  "hold*",
  "wire*",
  # port buffers and repair buffers of the frozen flow that the ECO's routed repair rounds
  # resize: the legalization after a resize moves the cell, by at most 2.7 um on the ECO of
  # the twelfth pass
  "input*",
  "output*",
  "rebuffer*",
  "fix_hold*",
  # tie cells, which the routed repair's tie step takes off and puts back under new names;
  # they are named after the flop whose pin they tie, with a number, and are the only cells
  # of the frozen database with '__' after '$_'
  "*$_*__*",
]
reason = "a functional ECO: the cones of the changed registers are replaced, and the key check adds 53 flops and one clock gate; macros, pins, outline, every other flop and the existing tree cells stay where they were, and only new and resized cells are legalized"

# own simulation models, because the kit's fakeram models OR a write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The small-frame burst runs beside the twelve runs of designs/dtc_eco.json. Sign-off runs an
# extra bench in the coverage and mutants checks only.
[[extra_bench]]
top = "dtc_tb"
files = ["build/eco/tb/dtc_model.sv", "build/eco/tb/dtc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=small_burst"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_irq", "u_regs.core_ready", "u_regs.u_apb_bridge.request"]
reason = "the bridge's four-phase request and acknowledge, the core-side ready flag and the interrupt, each through a dtc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_bridge.access_addr", "u_regs.u_apb_bridge.access_wdata", "u_regs.u_apb_bridge.access_write"]
reason = "held by the APB side from before it raises the request until the acknowledge returns, and taken by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_error", "u_regs.hold_rdata"]
reason = "held by the core side from before it raises the acknowledge until the request falls, and taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds core_rst_n steady around every capture and shift; apb_rst_n then reaches only apb_clk flops, with the input delay of the control interface, so it is no crossing"
