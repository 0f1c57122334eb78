# Piave-SYNC sign-off of the field-lock timeout ECO (release 1.1)
include = ["signoff/piave_sync.limits.toml", "signoff/power_sources.toml", "signoff/piave_sync_field_timeout.except.toml"]
design = "build/eco/field_timeout/src/design.json"
# The RTL check's deeper equivalence pass needs about five minutes on this
# netlist and is cut off at two. Four times every tool's time-out lets it finish.
patience = 4

[files]
synth = "build/eco/field_timeout/synth/piave_sync.v"
def = "build/eco/field_timeout/layout/final.def"
gds = "build/eco/field_timeout/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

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

# The released 1.0 layout, which the change must keep
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "FIELD_TIMEOUT is added to the routed 1.0 layout as a functional ECO"

# Size of the change, derived in runs/eco_field_timeout.rst from the cones of
# the changed registers: 283 copied gates and 9 new registers, a tenth more
# for buffers, against 251 cells in the old cones of the start layout
[[goal]]
figure = "cells_added"
max = 321

[[goal]]
figure = "cells_removed"
max = 251

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 3.64 signal pins a cell in the resynthesized netlist, times the 572 cells
# that may be added or removed
[[goal]]
figure = "nets_rerouted"
max = 2080
