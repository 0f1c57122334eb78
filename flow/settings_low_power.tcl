# Low-power build layout settings

# Floorplan
# The die, core, rows, tracks, SRAM places and power grid are those of the
# frozen 1.0 outline in flow/settings.tcl, which release 1.3 kept.

# Pins
# Every pin takes the layer and shape of the release 1.3 layout and stays
# there, as for the fast grade.
set pin_list flow/pins_release_1_3.tsv

# Scan
# Synthesis maps every register to sg13g2_dfrbpq_1, which has no Q_N output,
# and its scan twin takes the place of sg13g2_sdfrbp_1. The unused complement
# output switched with every data toggle and cost about a fifth of the
# register power in the workload.
set scan_flop sg13g2_sdfrbpq_1
set scan_flop_sizes sg13g2_sdfrbp*

# Clock tree
# A tree of sg13g2_buf_16 drivers with the builder's own leaf cells took
# 2.13 mW on the 1.3 netlist. Without the largest size and with sg13g2_buf_4
# at every cluster of register pins it took 1.73 mW, with the mean arrival
# still in its band at every corner.
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_sink_buffer sg13g2_buf_4

# Downsizing
# The downsizing stage took the slow corner from 0.708 to 0.439 ns of setup
# slack on the first full layout and saved nothing that the power run could
# see (9.465 mW with it, 9.462 mW without), because nearly all logic is
# already of the smallest size. It stays off, which keeps that slack for a
# later change on the spares.
set downsize 0

# Spare cells
# The set is placed with the design before the clock tree and held while the
# tree is built, as for the fast grade.
set spare_design 1
set spare_hold_for_tree 1
# The share of the placed cells gave 23 clusters on the first layout of the
# 1.3 netlist, which left a register 355 um from the nearest spare flops, past
# the 350 um bound, so the set keeps the 24 clusters of 2.0 and 3.0.
set spare_cluster_floor 24
# On the first layout of the changed netlist the spare flops of one cluster
# found no gap within 50 um of its centre among the field-sync registers, so
# the cells near a crowded centre may shift to let them in.
set spare_make_room 1

# Open items
# The spare inventory of this layout reads its rows in tb/pending under this
# name, which names no sign-off configuration.
set open_items_name low_power_spare_inventory
