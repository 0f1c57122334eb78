# Fast grade: layout settings
#
# The release 1.3 function at 120 MHz as a drop-in for release 1.3. The
# stages of 1.0 run unchanged on these figures, which flow/settings.tcl reads
# last when LAYOUT_SETTINGS names this file. doc/floorplan.rst derives each.

# Floorplan
# The die, core, rows, tracks, SRAM places and power grid are those of the
# frozen 1.0 outline in flow/settings.tcl, which release 1.3 kept. The netlist
# synthesized for 8.333 ns must start at 53% within one point on that core.

# Pins
# Every pin takes the layer and shape of the release 1.3 layout and stays
# there. scripts/pin_list.py wrote the list from the 1.3 final DEF.
set pin_list flow/pins_release_1_3.tsv

# Clock tree
# At 8.333 ns the SRAM reads keep about 0.13 ns with a balanced tree, so the
# four SRAM clock pins are taken from the level above their read registers'
# leaf, about one buffer delay (0.2 ns at the slow corner) ahead.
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
