# Global placement

source flow/settings.tcl
source flow/common.tcl
open_stage 5_power_grid
set block [ord::get_db_block]

# Fence the units into their regions, where the settings assign them
source flow/regions.tcl
set unit_fences {}
if {[llength $unit_regions]} {
  set unit_fences [fence_units [cell_units]]
}

# Place the cells
# The placement is legalized at once, so that chains are stitched, and the
# halos and supplies judged, on cells that stand in their rows. The unit
# fences serve global placement alone: later stages add buffers that belong
# to no unit, so the fences go before legalization.
global_placement -timing_driven -routability_driven -density $placement_density
release_unit_fences $unit_fences

# Centre the west pins on the registers that read them, where the settings ask
if {[llength $west_pin_units]} {
  center_west_pins $west_pin_units
}
detailed_placement
check_placement

# Find the centroid of the core clock sinks
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
set centroid_x [$block dbuToMicrons [expr {round($sum_x / $sinks)}]]
set centroid_y [$block dbuToMicrons [expr {round($sum_y / $sinks)}]]
puts [format "%d core clock sinks, centroid at %.2f %.2f um" $sinks $centroid_x $centroid_y]

# Move the south pins so that clk sits below the centroid, unless the pins
# come from a released layout
if {$pin_list eq ""} {
  set core_x1 [$block dbuToMicrons [[$block getCoreArea] xMin]]
  set center_x [place_south_pins $centroid_x [expr {$core_x1 + 20}] [west_half_end]]
  puts [format "clk pin at %.2f um, %.2f um from the centroid" $center_x [expr {abs($center_x - $centroid_x)}]]
} else {
  set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set clock_x [$block dbuToMicrons [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  puts [format "clk pin kept at %.2f um, %.2f um from the centroid" $clock_x [expr {abs($clock_x - $centroid_x)}]]
}

# Check what CI holds the flow to
check_endpoints
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_global_place 1
