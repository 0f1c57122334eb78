# Piave-SYNC sign-off of release 5.1, the two-SRAM derivative of release 5.0
# with the corrections of eco/corrections, on the same outline
include = ["signoff/piave_sync_two_sram.limits.toml", "signoff/power_sources_two_sram.toml"]
design = "build/corrections/src/design.json"
# The RTL check's deeper equivalence pass needs about five minutes on this
# netlist and is cut off at two. Four times every tool's time-out lets it finish.
patience = 4

# The layout folder can name another layout of the same sources
[vars]
layout = "build/corrections/layout"

# The RTL is the 5.0 copy with the patches of eco/corrections, and the bench
# is the locked bench with the corrections' locked bench patch
[files]
synth = "build/corrections/synth/piave_sync.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Slack left for a later metal-only change on the spares
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.30

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
