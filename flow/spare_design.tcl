# Designed-in spare cells

source flow/settings.tcl
source flow/common.tcl
source flow/regions.tcl
source flow/spare_set.tcl
open_stage 8_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

# Find the standard-cell regions
set regions [standard_cell_regions]
dict for {name box} $regions {
  puts [format "region %s: %.2f %.2f %.2f %.2f" $name {*}$box]
}

# Sort the placed cells into registers and logic
# Fill, ties, diodes, clock gates and clock buffers are neither.
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return other
  }
  if {[string match $::scan_flop_sizes $master]} {
    return register
  }
  if {[lsearch -exact $::fill_cells $master] >= 0 || $master eq $::antenna_diode
      || [string match sg13g2_tie* $master] || [string match sg13g2_*lgcp* $master] || [is_clock_cell $inst]} {
    return other
  }
  return logic
}
proc centre_of {inst} {
  set box [$inst getBBox]
  list [$::block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [$::block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc area_of {inst} {
  set master [$inst getMaster]
  expr {[$::block dbuToMicrons [$master getWidth]] * [$::block dbuToMicrons [$master getHeight]]}
}
proc box_distance {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}
}
set registers {}
set logic {}
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    incr placed_cells
  }
  set kind [cell_kind $inst]
  if {$kind eq "register"} {
    lappend registers [list {*}[centre_of $inst] [area_of $inst]]
  } elseif {$kind eq "logic"} {
    lappend logic [list {*}[centre_of $inst] [area_of $inst]]
  }
}
puts "cells: $placed_cells placed, [llength $registers] registers, [llength $logic] logic cells"

# Give each register and logic cell to its region
# Cells in the SRAMs' read bands lie outside both regions and join the
# nearer one.
set outside 0
foreach kind {registers logic} {
  foreach point [set $kind] {
    set best ""
    set best_distance Inf
    dict for {name box} $regions {
      set distance [box_distance $point $box]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best_distance > 0} {
      incr outside
    }
    lappend members($best,$kind) $point
  }
}
puts "cells: $outside registers and logic cells in the read bands, given to the nearer region"

# Derive the cluster count of each region
# The set takes spare_share of the placed cells in spares, and the regions
# share the clusters by the area of their registers and logic cells.
proc sum_area {points} {
  set area 0.0
  foreach point $points {
    set area [expr {$area + [lindex $point 2]}]
  }
  return $area
}
set cluster_spares 0
foreach {master count} $spare_cluster_cells {
  incr cluster_spares $count
}
set cluster_total [expr {max(1, round($spare_share * $placed_cells / $cluster_spares))}]
set cluster_total [expr {max($cluster_total, $spare_cluster_floor)}]
set total_area 0.0
dict for {name box} $regions {
  foreach kind {registers logic} {
    if {![info exists members($name,$kind)]} {
      set members($name,$kind) {}
    }
  }
  set region_area($name) [expr {[sum_area $members($name,registers)] + [sum_area $members($name,logic)]}]
  set total_area [expr {$total_area + $region_area($name)}]
}
set region_clusters {}
set left $cluster_total
set names [dict keys $regions]
foreach name $names {
  set share [expr {$region_area($name) / $total_area}]
  set count [expr {$name eq [lindex $names end] ? $left : max(1, round($share * $cluster_total))}]
  set left [expr {$left - $count}]
  lappend region_clusters $name $count
  puts [format "region %s: %d registers, %d logic cells, %.0f um2, share %.1f%% (%.1f clusters), %d clusters" $name \
    [llength $members($name,registers)] [llength $members($name,logic)] $region_area($name) \
    [expr {100 * $share}] [expr {$share * $cluster_total}] $count]
}
puts [format "spares: %d clusters of %d spares for %d placed cells (%.2f%%)" $cluster_total $cluster_spares \
  $placed_cells [expr {100.0 * $cluster_total * $cluster_spares / $placed_cells}]]

# Place the cluster centres by k-means over registers and logic
# Each cell weighs by its area, so the centres settle where the cell area is
# densest. The start is a grid of equal-count bands.
proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0.0
  foreach point $points {
    lassign $point x y weight
    if {$weight eq ""} {
      set weight 1.0
    }
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set sum_weight [expr {$sum_weight + $weight}]
  }
  list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]
}
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc nearest_index {point centres} {
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    set d [manhattan $point $centre]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}
proc k_means {points count box} {
  lassign $box x1 y1 x2 y2
  set wanted [expr {sqrt($count * ($y2 - $y1) / ($x2 - $x1))}]
  set bands 1
  for {set divisor 1} {$divisor <= $count} {incr divisor} {
    if {$count % $divisor == 0 && abs($divisor - $wanted) < abs($bands - $wanted)} {
      set bands $divisor
    }
  }
  set columns [expr {$count / $bands}]
  set by_y [lsort -real -index 1 $points]
  set band_size [expr {double([llength $by_y]) / $bands}]
  set centres {}
  for {set band 0} {$band < $bands} {incr band} {
    set band_points [lsort -real -index 0 [lrange $by_y [expr {int($band * $band_size)}] [expr {int(($band + 1) * $band_size) - 1}]]]
    set column_size [expr {double([llength $band_points]) / $columns}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [mean_point [lrange $band_points [expr {int($column * $column_size)}] [expr {int(($column + 1) * $column_size) - 1}]]]
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    array unset cluster_points
    foreach point $points {
      lappend cluster_points([nearest_index $point $centres]) $point
    }
    set moved 0.0
    set new_centres {}
    set index 0
    foreach centre $centres {
      set new_centre [expr {[info exists cluster_points($index)] ? [mean_point $cluster_points($index)] : $centre}]
      set moved [expr {max($moved, [manhattan $centre $new_centre])}]
      lappend new_centres $new_centre
      incr index
    }
    set centres $new_centres
    if {$moved < 0.5} {
      break
    }
  }
  return $centres
}
set cluster_centres {}
foreach {region count} $region_clusters {
  set points [concat $members($region,registers) $members($region,logic)]
  set centres [k_means $points $count [dict get $regions $region]]
  foreach centre [lsort -command {apply {{a b} {
      set dy [expr {[lindex $b 1] - [lindex $a 1]}]
      expr {abs($dy) > 1.0 ? ($dy > 0 ? 1 : -1) : ([lindex $a 0] < [lindex $b 0] ? -1 : 1)}
    }}} $centres] {
    lappend cluster_centres [list $region {*}$centre]
  }
}

# Note where every cell of the design stands before the set goes in
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set start_places $inst [$inst getLocation]
  }
}

# Create each cluster's spares at its centre
proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    stop_flow "cell $name is not in the libraries"
  }
  return $master
}
proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {[$::block micronsToDbu $x] - [$master getWidth] / 2}] \
    [expr {[$::block micronsToDbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} {
  stop_flow "port $spare_clock_port drives no net"
}
set cluster_names {}
set new_insts {}
set index 0
foreach item $cluster_centres {
  lassign $item region x y
  set name [format "%sc%02d" $spare_prefix [incr index]]
  lappend cluster_names $name
  set spares($name) {}
  set low_pins($name) {}
  set high_pins($name) {}
  foreach {master count} $spare_cluster_cells {
    regsub {^sg13g2_} $master {} short
    regsub {_[0-9]+$} $short {} function
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [master_of $master] "${name}_${function}_$copy"]
      place_at $inst [list $x $y]
      lappend spares($name) $inst
      lappend new_insts $inst
    }
  }
}
puts "cells: [llength $new_insts] spares created in [llength $cluster_names] clusters"

# Legalize the spares with every cell of the design locked
# Unlocked, the legalizer made room at each centre by pushing up to 1,106
# cells of the design aside, by as much as 25 um. Locked, the spares take
# the free sites nearest their centre.
proc legalize_new {} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places $inst]} {
      lappend statuses $inst [$inst getPlacementStatus]
      if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
legalize_new

# Make room at crowded centres, where the settings allow
# Where the gaps near a centre are too narrow for the spare flops, the spares
# that landed outside the window go back to the centre, and the design cells
# near it may shift to let them in. The legalizer does not hold cells to a
# bound, so the area that it may change narrows until no cell of the design
# moves further than the displacement limit.
proc spread_of {name x y} {
  set spread 0.0
  foreach inst $::spares($name) {
    lassign [centre_of $inst] spare_x spare_y
    set spread [expr {max($spread, abs($spare_x - $x), abs($spare_y - $y))}]
  }
  return $spread
}
proc largest_displacement {} {
  set largest 0.0
  dict for {inst place} $::start_places {
    lassign $place x1 y1
    lassign [$inst getLocation] x2 y2
    set largest [expr {max($largest, [$::block dbuToMicrons [expr {abs($x2 - $x1) + abs($y2 - $y1)}]])}]
  }
  return $largest
}
if {$spare_make_room} {
  set crowded {}
  foreach name $cluster_names item $cluster_centres {
    lassign $item region x y
    if {[spread_of $name $x $y] > $spare_window} {
      lappend crowded $name $x $y
      puts [format "spares: %s crowded at %.1f %.1f um" $name $x $y]
    }
  }
  if {[llength $crowded]} {
    set saved {}
    foreach inst [$block getInsts] {
      lappend saved $inst [$inst getLocation] [$inst getPlacementStatus]
    }
    foreach reach [list $spare_window 30.0 20.0 12.0] {
      foreach {inst location status} $saved {
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
      }
      foreach {name x y} $crowded {
        foreach inst $spares($name) {
          lassign [centre_of $inst] spare_x spare_y
          if {max(abs($spare_x - $x), abs($spare_y - $y)) > $spare_window} {
            place_at $inst [list $x $y]
          }
        }
      }
      dict for {inst place} $start_places {
        if {[$inst isFixed]} {
          continue
        }
        lassign [centre_of $inst] cell_x cell_y
        set inside 0
        foreach {name x y} $crowded {
          if {abs($cell_x - $x) <= $reach && abs($cell_y - $y) <= $reach} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          $inst setPlacementStatus LOCKED
        }
      }
      detailed_placement
      foreach {inst location status} $saved {
        $inst setPlacementStatus $status
      }
      set spread 0.0
      foreach {name x y} $crowded {
        set spread [expr {max($spread, [spread_of $name $x $y])}]
      }
      set largest [largest_displacement]
      puts [format "spares: room made within %.0f um of the crowded centres, design cells moved up to %.2f um, spares within %.1f um" \
        $reach $largest $spread]
      if {$largest <= $spare_displacement_limit && $spread <= $spare_window} {
        break
      }
    }
  }
}

# Sort the inputs by the tie that holds them
# The clock gate's clock comes from the clock port's net, so that the tree
# gives it a leaf of its own. Every other input is tied.
foreach name $cluster_names {
  foreach inst $spares($name) {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[lsearch -exact $spare_high_pins $pin] >= 0} {
        lappend high_pins($name) $iterm
      } else {
        lappend low_pins($name) $iterm
      }
    }
  }
}

# Create each tie beside the pins that it holds
# The spares are scattered over their window, so a tie takes only cells
# within spare_tie_reach of the first cell of its group, nearest first, up to
# spare_tie_fanout pins, and starts at the mean place of its pins. That keeps
# each tie net to a few um of Metal2.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre_of [$iterm getInst]]
  }
  list [$::block dbuToMicrons $x] [$::block dbuToMicrons $y]
}
proc tie_groups {pins} {
  set cells [dict create]
  foreach iterm $pins {
    dict lappend cells [$iterm getInst] $iterm
  }
  set order [lsort -command {apply {{a b} {
      lassign [centre_of $a] ax ay
      lassign [centre_of $b] bx by
      expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
    }}} [dict keys $cells]]
  set groups {}
  while {[llength $order]} {
    set order [lassign $order seed]
    set seed_point [centre_of $seed]
    set group [dict get $cells $seed]
    set near {}
    foreach inst $order {
      set distance [manhattan $seed_point [centre_of $inst]]
      if {$distance <= $::spare_tie_reach} {
        lappend near [list $distance $inst]
      }
    }
    foreach item [lsort -real -index 0 $near] {
      set inst [lindex $item 1]
      set inst_pins [dict get $cells $inst]
      if {[llength $group] + [llength $inst_pins] > $::spare_tie_fanout} {
        continue
      }
      lappend group {*}$inst_pins
      set order [lsearch -all -inline -exact -not $order $inst]
    }
    lappend groups $group
  }
  return $groups
}
set tie_nets {}
set ties {}
foreach name $cluster_names {
  foreach {side tie_master} [list low $spare_tie_low high $spare_tie_high] {
    set copy 0
    foreach group [tie_groups [set ${side}_pins($name)]] {
      set tie [odb::dbInst_create $block [master_of $tie_master] "${name}_tie${side}_$copy"]
      place_at $tie [mean_point [lmap iterm $group {pin_point $iterm}]]
      set net [odb::dbNet_create $block "${name}_${side}_$copy"]
      [$tie getFirstOutput] connect $net
      foreach iterm $group {
        $iterm connect $net
      }
      lappend ties $tie
      lappend new_insts $tie
      lappend tie_nets $net
      incr copy
    }
  }
}
puts "ties: [llength $ties] ties, [llength $tie_nets] tie nets"

# Legalize the ties and connect the supplies
legalize_new
check_placement
global_connect

# Measure how far the cells of the design moved
set moved 0
set largest 0.0
set largest_name ""
dict for {inst place} $start_places {
  lassign $place x1 y1
  lassign [$inst getLocation] x2 y2
  set distance [$block dbuToMicrons [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
  if {$distance > 0} {
    incr moved
  }
  if {$distance > $largest} {
    set largest $distance
    set largest_name [$inst getName]
  }
}
puts [format "moved: %d cells of the design, largest displacement %.2f um (%s), limit %.1f um" \
  $moved $largest $largest_name $spare_displacement_limit]
if {$largest > $spare_displacement_limit} {
  stop_flow "legalizing the spares moved $largest_name by $largest um"
}

# Measure how far each cluster spread
set spread_worst 0.0
foreach name $cluster_names item $cluster_centres {
  lassign $item region x y
  foreach inst $spares($name) {
    lassign [centre_of $inst] spare_x spare_y
    set spread_worst [expr {max($spread_worst, abs($spare_x - $x), abs($spare_y - $y))}]
  }
}
puts [format "spares: every spare within %.1f um of its cluster centre each way, limit %.1f um" $spread_worst $spare_window]
if {$spread_worst > $spare_window} {
  stop_flow "a spare was legalized beyond $spare_window um of its cluster centre"
}

# Measure how far each tie stands from its pins
set tie_worst 0.0
foreach tie $ties {
  set tie_point [centre_of $tie]
  foreach iterm [[[$tie getFirstOutput] getNet] getITerms] {
    if {[$iterm getInst] ne $tie} {
      set tie_worst [expr {max($tie_worst, [manhattan $tie_point [pin_point $iterm]])}]
    }
  }
}
puts [format "ties: every tied pin within %.1f um of its tie" $tie_worst]

# Mark the set dont_touch, but for the clock gates
# The tree builder must give each gate's clock pin a leaf, and it stops on a
# dont_touch cell of a clock net, so the clock tree stage marks the gates
# once the tree is built. The flops' clock pins are tied, off every clock
# net.
set gates 0
foreach inst $new_insts {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    incr gates
    continue
  }
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: $gates clock gates on $spare_clock_port left free for the tree"

# Keep the tie nets on the lowest routing layer
# A later metal-only change that frees a spare input then touches only the
# masks of Metal1, Metal2 and Via1 there.
if {![info exists ::env(ROUTER_NET_LAYERS)] || ![file exists $::env(ROUTER_NET_LAYERS)]} {
  stop_flow "ROUTER_NET_LAYERS names no script for the router's net layers"
}
source $::env(ROUTER_NET_LAYERS)
route_nets_on_layers [lmap net $tie_nets {$net getName}] $spare_tie_layer $spare_tie_layer
puts "ties: [llength $tie_nets] tie nets held to $spare_tie_layer"

# Report the distances against the bound
# Every cluster holds flops, so registers and logic take the nearest cluster.
set all_centres {}
foreach name $cluster_names {
  lappend all_centres [mean_point [lmap inst $spares($name) {centre_of $inst}]]
}
set register_worst 0.0
foreach point $registers {
  set register_worst [expr {max($register_worst, [manhattan $point [lindex $all_centres [nearest_index $point $all_centres]]])}]
}
set logic_worst 0.0
set logic_worst_point {0 0}
foreach point $logic {
  set distance [manhattan $point [lindex $all_centres [nearest_index $point $all_centres]]]
  if {$distance > $logic_worst} {
    set logic_worst $distance
    set logic_worst_point $point
  }
}
puts [format "distance: register to spare flops at most %.1f um, logic cell to a cluster at most %.1f um (at %.1f %.1f um), bound %.1f um" \
  $register_worst $logic_worst {*}[lrange $logic_worst_point 0 1] $spare_distance_bound]
if {$register_worst > $spare_distance_bound || $logic_worst > $spare_distance_bound} {
  stop_flow "the clusters leave cells beyond the bound of $spare_distance_bound um"
}

# Record the clusters for the inventory
set record [open $layout_dir/spare_clusters.tsv w]
puts $record "cluster\tregion\tx\ty"
foreach name $cluster_names item $cluster_centres {
  lassign $item region x y
  puts $record [format "%s\t%s\t%.2f\t%.2f" $name $region $x $y]
}
close $record

# Check and report
estimate_parasitics -placement
check_endpoints
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "spares: [llength $new_insts] cells added, [llength $tie_nets] tie nets"
save_stage 8_spare_cells 1
