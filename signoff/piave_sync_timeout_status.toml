# Piave-SYNC sign-off of the field-timeout status bit, a metal-only change on
# the 1.2 layout (release 1.3)
include = ["signoff/piave_sync.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/timeout_status/src/design.json"
# The RTL check's deeper equivalence pass needs about five minutes on this
# netlist and is cut off at two. Four times every tool's time-out lets it finish.
patience = 4

# The RTL and the bench are the patched copy of release 1.3, and the
# synthesized netlist is that copy's, synthesized again
[files]
synth = "build/eco/timeout_status/synth/piave_sync.v"
def = "build/eco/timeout_status/layout/final.def"
gds = "build/eco/timeout_status/layout/final.gds"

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

# The released 1.2 layout, changed in metal alone
# The patch in eco/timeout_status/connections.tsv moves pins of seven spares
# and of two design cells onto design nets. Every cell stays as it is and where
# it is, fill included, so base_layers is kept. Its nets were routed on Metal1
# to Metal5 in 1.2 and again here, so TopMetal1 and the layers above it must
# stay as they are.
[frozen]
start = "build/spare_cells/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "netlist", "logic", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  # the five gates, the multiplexer and the flop that the patch wires in
  "spare_c06_nor2_0",
  "spare_c06_nand2_0",
  "spare_c06_nand2_1",
  "spare_c06_nand2_2",
  "spare_c06_o21ai_0",
  "spare_c06_mux2_0",
  "spare_c17_sdfrbp_0",
  # the read-data gate whose second input now comes through the multiplexer
  "eco_ft_27364",
  # the flop after the new one in scan chain 4, whose scan input moves to it
  "u_field_sync.g_phase[0].detected$_DFF_PP0_",
  # the read-data register of bit 6, whose next state gains the status bit
  "u_core_regs.core_rdata[6]",
]
reason = "a status bit is wired from spare cells into the routed 1.2 layout by metal and via changes alone"

# Size of the change, derived in runs/timeout_status.rst before the run: no
# cell added, removed, resized or moved, and only the patch's 24 nets routed
# again (17 of 1.2 that gain or lose a pin, 6 of them tie nets, and 7 new)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
