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

# Keep each edge's order and spacing from a released list, where the settings
# name one, and centre each edge's group at the same fraction of the edge
if {$pin_order ne ""} {
  set listed [read_pin_list $pin_order]
  set listed_width 0.0
  set listed_height 0.0
  foreach {name layer x1 y1 x2 y2} $listed {
    set listed_width [expr {max($listed_width, $x2)}]
    set listed_height [expr {max($listed_height, $y2)}]
  }
  set die [$block getDieArea]
  set die_width [$block dbuToMicrons [$die xMax]]
  set die_height [$block dbuToMicrons [$die yMax]]
  foreach {name layer x1 y1 x2 y2} $listed {
    if {$x1 == 0} {
      set edge west
    } elseif {$x2 == $listed_width} {
      set edge east
    } elseif {$y1 == 0} {
      set edge south
    } elseif {$y2 == $listed_height} {
      set edge north
    } else {
      stop_flow "pin $name in $pin_order lies on no edge"
    }
    lappend edge_pins($edge) $name $layer $x1 $y1 $x2 $y2
    set along [expr {$edge in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    set low($edge) [expr {[info exists low($edge)] ? min($low($edge), $along) : $along}]
    set high($edge) [expr {[info exists high($edge)] ? max($high($edge), $along) : $along}]
  }
  set placed 0
  foreach edge [lsort [array names edge_pins]] {
    set middle [expr {($low($edge) + $high($edge)) / 2.0}]
    if {$edge in {west east}} {
      set pitch 0.42
      set wanted [expr {$middle * $die_height / $listed_height}]
    } else {
      set pitch 0.48
      set wanted [expr {$middle * $die_width / $listed_width}]
    }
    set shift [expr {round(($wanted - $middle) / $pitch) * $pitch}]
    puts [format "pins: %d on the %s edge, centred at %.2f um (%.2f um in the list)" \
      [expr {[llength $edge_pins($edge)] / 6}] $edge [expr {$middle + $shift}] $middle]
    foreach {name layer x1 y1 x2 y2} $edge_pins($edge) {
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      switch $edge {
        west { set y [expr {$y + $shift}] }
        east { set x [expr {$die_width - ($listed_width - $x)}]; set y [expr {$y + $shift}] }
        south { set x [expr {$x + $shift}] }
        north { set x [expr {$x + $shift}]; set y [expr {$die_height - ($listed_height - $y)}] }
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr placed
    }
  }
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    stop_flow "pins not in $pin_order: $unplaced"
  }
  puts "pins: $placed placed in the order of $pin_order"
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
