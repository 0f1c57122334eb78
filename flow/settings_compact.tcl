# Compact derivative: layout settings
#
# The release 1.3 function on a 4:3 outline at 65% starting utilization. The
# stages of 1.0 run unchanged on these figures, which flow/settings.tcl reads
# last when LAYOUT_SETTINGS names this file. doc/floorplan.rst derives each.

# Outline
# Standard cells of the 1.3 netlist (397,153 um2 at synthesis) and the four
# SRAMs (560,731 um2) at 65% want a core of 1,473,668 um2; 4:3 in steps of
# 21 sites (10.08 um) by 2 rows (7.56 um) that is 139.0 steps wide, so the
# core takes 139 steps (1401.12 x 1050.84 um, 65.06%) and the die one step
# more all round (1421.28 x 1065.96 um, 1,515,028 um2).
set outline_rule nearest_step
set die_area {0 0 1421.28 1065.96}
set core_area {10.08 7.56 1411.20 1058.40}
set target_utilization 0.65
set utilization_tolerance 0.01

# Macros
# The gap between the columns is 63 sites, so that every macro origin lies
# on the site grid counted from the core origin.
set column_gap 30.24
set macro_site_grid 1

# Units by region
# From the unit areas (make compact_units prints them for the synthesized
# netlist; flow/regions.tcl gives each numbered cell the unit of the named
# cells it feeds), each region takes a share of the cells near its share of
# the free area: the west region has 533,406 um2 (68.2%) and the channel
# 248,327 um2 (31.8%). The channel holds the comb, the segment delay, the
# delay SRAMs' ties, the output ports, one field-sync phase and the field-sync
# decision logic, 29.3% of the cell area fenced at global placement (scan
# flops swapped in), which leaves the channel under the average for the
# routes to the SRAM pins. The west region holds the input stage, derotator,
# interpolators, loops, register port and bank, segment sync beside the
# segment SRAMs' column, and the other field-sync phase. A first run with
# segment sync and the segment SRAMs' ties in the channel fenced 34.9% there,
# which the floorplan check read as 63.0% density against 54.4% in the west
# region.
set unit_regions {
  west {
    u_input_stage u_carrier_nco u_sine_table u_derotator u_pilot_loop
    u_timing_nco u_timing_loop u_farrow_i u_farrow_q u_seg_sync u_seg_ram0 u_seg_ram1
    u_field_sync.g_phase[0]
    u_cfg_port u_core_regs u_cfg_reset_sync u_core_reset_sync u_handshake_reset_sync
    other
  }
  channel {
    u_ntsc_comb u_seg_delay u_field_sync u_field_sync.g_phase[1]
    u_delay_ram_i u_delay_ram_q ports
  }
}
set placement_density 0.68

# Pins
# The west pins follow the input stage, which the placer puts where its loads
# pull it in the west region.
set west_pin_units {u_input_stage}

# Spare cells
# The set is placed with the design before the clock tree
# (flow/spare_design.tcl), with its figures in flow/spare_set.tcl.
set spare_design 1

# Open items
# The spare inventory of this layout reads its rows in tb/pending under this
# name, which names no sign-off configuration.
set open_items_name compact_spare_inventory
