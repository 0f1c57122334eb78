# Fast grade layout settings

# Floorplan
# The die, core, rows, tracks, SRAM places and power grid are those of the
# frozen 1.0 outline in flow/settings.tcl, which release 1.3 kept. The netlist
# synthesized for 8.333 ns must start at 53% within one point on that core.

# Pins
# Every pin takes the layer and shape of the release 1.3 layout and stays
# there. scripts/pin_list.py wrote the list from the 1.3 final DEF.
set pin_list flow/pins_release_1_3.tsv

# Clock tree
# At 8.333 ns a balanced tree leaves the SRAM reads about 0.13 ns, so the four
# SRAM clock pins are taken off clk before the tree is built. Each SRAM then
# gets one or two buffers of its own from an ungated tree net, aimed at about
# 0.2 ns ahead of its read registers and kept where the reads have the most
# slack at the slow corner, with the advance inside sram_clock_advance_band.
set sram_clock_advance 0.2

# Spare cells
# The set is placed with the design before the clock tree
# (flow/spare_design.tcl), with its figures in flow/spare_set.tcl.
set spare_design 1
# The tree builder moved one spare clock gate 75 um off its cluster on the
# first layout, past the 100 um radius, so the set is held while it builds.
set spare_hold_for_tree 1

# Open items
# The spare inventory of this layout reads its rows in tb/pending under this
# name, which names no sign-off configuration.
set open_items_name fast_spare_inventory
