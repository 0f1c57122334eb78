# Pin placement

source flow/settings.tcl
source flow/common.tcl
open_stage 2_macros
set block [ord::get_db_block]

# Take every pin from the released layout, where the settings name its list
if {$pin_list ne ""} {
  set listed [read_pin_list $pin_list]
  foreach {name layer x1 y1 x2 y2} $listed {
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  }
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    stop_flow "pins not in $pin_list: $unplaced"
  }
  puts "pins: [expr {[llength $listed] / 6}] placed from $pin_list"
  save_stage 3_pins
  exit 0
}
set core [$block getCoreArea]
set core_x1 [$block dbuToMicrons [$core xMin]]
set core_y1 [$block dbuToMicrons [$core yMin]]
set core_y2 [$block dbuToMicrons [$core yMax]]
set west_end [west_half_end]

# Find the channel between the SRAM rows
set channel_y1 $core_y1
set channel_y2 $core_y2
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set channel_y1 [expr {max($channel_y1, [$block dbuToMicrons [$box yMax]])}]
  } else {
    set channel_y2 [expr {min($channel_y2, [$block dbuToMicrons [$box yMin]])}]
  }
}
set channel_y1 [expr {$channel_y1 + $macro_halo + $read_band}]
set channel_y2 [expr {$channel_y2 - $macro_halo - $read_band}]
puts [format "channel %.2f to %.2f um" $channel_y1 $channel_y2]

# Put the clock and test pins under the middle of the west logic
# The clock pin moves below the clock-sink centroid once the cells are placed.
set center_x [place_south_pins [expr {($core_x1 + $west_end) / 2}] [expr {$core_x1 + 20}] $west_end]
puts [format "south pins centered at %.2f um" $center_x]

# Keep the samples, stream and register port on their edges
set middle_y [expr {($core_y1 + $core_y2) / 2}]
set_io_pin_constraint -pin_names [port_names $west_pins] \
  -region left:[expr {$middle_y - 150}]-[expr {$middle_y + 150}]
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$channel_y1-$channel_y2
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:[expr {$core_x1 + 20}]-[expr {$west_end - 20}]

# Place the remaining pins
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
