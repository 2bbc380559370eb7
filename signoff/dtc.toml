include = "signoff/dtc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dtc/1_synth.v"
odb = "build/dtc/6_final.odb"
gds = "build/dtc/6_final.gds"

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

# The small-frame burst runs beside the twelve runs of design.json, which is as many as a
# bench may have. Sign-off runs an extra bench in the coverage and mutants checks only.
[[extra_bench]]
top = "dtc_tb"
files = ["tb/dtc_model.sv", "tb/dtc_tb.sv"]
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
