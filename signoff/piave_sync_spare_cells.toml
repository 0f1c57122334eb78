# Piave-SYNC sign-off of the spare-cell set (release 1.2)
include = ["signoff/piave_sync.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/field_timeout/src/design.json"
# The RTL check's deeper equivalence pass needs about five minutes on this
# netlist and is cut off at two. Four times every tool's time-out lets it finish.
patience = 4

# The function is release 1.1's, so the RTL, the bench and the synthesized
# netlist are those of the field-timeout change
[files]
synth = "build/eco/field_timeout/synth/piave_sync.v"
def = "build/spare_cells/layout/final.def"
gds = "build/spare_cells/layout/final.gds"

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

# The released 1.1 layout, to which the spares are only added
# Adding cells with no function keeps the ports, pins, outline, placement,
# netlist, logic and clock tree of the start once the spares are excepted.
# base_layers cannot be kept, because the spares and their ties are new base
# cells, and the fill around them changes with them.
[frozen]
start = "build/eco/field_timeout/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "logic", "clock_tree"]
except = [
  # spare gates, flops and clock gates, whose inputs are tied and whose
  # outputs are left open
  "spare_c*_sdfrbp_*",
  "spare_c*_slgcp_*",
  "spare_c*_a21oi_*",
  "spare_c*_o21ai_*",
  "spare_c*_nand2_*",
  "spare_c*_nor2_*",
  "spare_c*_xnor2_*",
  "spare_c*_xor2_*",
  "spare_c*_a22oi_*",
  "spare_c*_mux2_*",
  "spare_c*_inv_*",
  "spare_c*_buf_*",
  # tie cells that hold the spares' inputs, each within its own cluster
  "spare_c*_tielow_*",
  "spare_c*_tiehigh_*",
]
reason = "a spare-cell set is added to the routed 1.1 layout, and no start cell changes"

# Size of the change, derived in runs/spare_cells.rst before the run: 24
# clusters of 24 spares and 9 ties, with no start cell removed, resized or
# moved
[[goal]]
figure = "cells_added"
min = 792
max = 792

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 216 new tie nets alone, since the tie nets are routed with every wire
# of the start held
[[goal]]
figure = "nets_rerouted"
max = 216
