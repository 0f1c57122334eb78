# Piave-SYNC sign-off of the fast grade (release 3.0), the release 1.3
# function at 120 MHz as a drop-in for release 1.3
include = ["signoff/piave_sync_fast.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/timeout_status/src/design.json"
# The RTL check's deeper equivalence pass needs about five minutes on this
# netlist and is cut off at two. Four times every tool's time-out lets it finish.
patience = 4

# The RTL and bench are those of release 1.3; the netlist is that copy
# synthesized again for 8.333 ns. The feed points are those of 1.3, whose
# straps the grade keeps.
[files]
synth = "build/fast/synth/piave_sync.v"
def = "build/fast/layout/final.def"
gds = "build/fast/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The 1.3 design file clocks the bench at 9.434 ns, so the workload that gives
# power runs again at the grade's period
[power]
workload = "test=workload +period_ns=8.333"

# Scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a reset_sync in clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer, so the tester drives every clear and holds it steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
reason = "the configuration reset is sampled by a sync_2ff in each clock and acts only as a synchronous clear"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_req"]
reason = "request level into clk, held high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ack"]
reason = "acknowledge level into cfg_clk, held high until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.held_write"]
reason = "loaded only when a transfer starts and held until it is acknowledged; the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_rdata"]
reason = "loaded before the acknowledge rises and held until the next access; the port reads it only behind the synchronized acknowledge"

# Status mirrors for CFG_STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_input_stage.overrun"]
reason = "sticky overrun flag, a slow level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_q"]
reason = "core reset state, a slow level"
