# Spare cells on the routed layout

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
source flow/spare_set.tcl

# Open the start as every stage from the tree on is opened
if {![info exists ::env(SPARE_START)]} {
  stop_flow "SPARE_START is not set"
}
set start_db $::env(SPARE_START)
if {![file exists $start_db]} {
  stop_flow "$start_db not found"
}
set_thread_count $thread_count
read_db $start_db
read_corner_timing
set ::clock_tree_built 1
read_constraints $sdc_func
apply_timing_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
puts "spares on $start_db"

# Find the standard-cell regions from the SRAMs
# The west region runs from the core's west edge to the SRAM halo. The
# channel lies between the south and north SRAM rows, east of the same line.
lassign $core_area core_x1 core_y1 core_x2 core_y2
set sram_west $core_x2
set channel_y1 $core_y1
set channel_y2 $core_y2
set core_middle [expr {($core_y1 + $core_y2) / 2}]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set x1 [$block dbuToMicrons [$box xMin]]
  set y1 [$block dbuToMicrons [$box yMin]]
  set y2 [$block dbuToMicrons [$box yMax]]
  set sram_west [expr {min($sram_west, $x1)}]
  if {$y2 < $core_middle} {
    set channel_y1 [expr {max($channel_y1, $y2)}]
  } else {
    set channel_y2 [expr {min($channel_y2, $y1)}]
  }
}
set regions [dict create \
  west    [list $core_x1 $core_y1 [expr {$sram_west - $macro_halo}] $core_y2] \
  channel [list [expr {$sram_west - $macro_halo}] $channel_y1 $core_x2 $channel_y2]]
dict for {name box} $regions {
  puts [format "region %s: %.2f %.2f %.2f %.2f" $name {*}$box]
}

# Sort the placed cells into registers and logic
# Fill, ties, diodes, clock gates and the clock tree's buffers are neither.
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
proc in_box {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}
set registers {}
set logic {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq "register"} {
    lappend registers [list {*}[centre_of $inst] [area_of $inst]]
  } elseif {$kind eq "logic"} {
    lappend logic [list {*}[centre_of $inst] [area_of $inst]]
  }
}
puts "cells: [llength $registers] registers, [llength $logic] logic cells"

# Place the cluster centres by k-means over registers and logic
# Each region gets its stated number of clusters, and each cell weighs by its
# area, so the centres settle where the cell area is densest. The start is a
# grid of equal-count bands.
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
    array unset members
    foreach point $points {
      lappend members([nearest_index $point $centres]) $point
    }
    set moved 0.0
    set new_centres {}
    set index 0
    foreach centre $centres {
      set new_centre [expr {[info exists members($index)] ? [mean_point $members($index)] : $centre}]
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
proc sum_area {points} {
  set area 0.0
  foreach point $points {
    set area [expr {$area + [lindex $point 2]}]
  }
  return $area
}
set cluster_centres {}
set outside [llength [concat $registers $logic]]
array set taken {}
foreach {region count} $spare_region_clusters {
  set box [dict get $regions $region]
  foreach kind {registers logic} {
    set ${kind}_in {}
    foreach point [set $kind] {
      set key [lrange $point 0 1]
      if {![info exists taken($key)] && [in_box $point $box]} {
        lappend ${kind}_in $point
        set taken($key) 1
      }
    }
  }
  set points [concat $registers_in $logic_in]
  incr outside -[llength $points]
  set centres [k_means $points $count $box]
  foreach centre [lsort -command {apply {{a b} {
      set dy [expr {[lindex $b 1] - [lindex $a 1]}]
      expr {abs($dy) > 1.0 ? ($dy > 0 ? 1 : -1) : ([lindex $a 0] < [lindex $b 0] ? -1 : 1)}
    }}} $centres] {
    lappend cluster_centres [list $region {*}$centre]
  }
  puts [format "region %s: %d registers of %.0f um2, %d logic cells of %.0f um2, %d clusters" $region \
    [llength $registers_in] [sum_area $registers_in] [llength $logic_in] [sum_area $logic_in] $count]
}
puts "region none: $outside cells"

# Take the fill out of each cluster's window
set fill_removed 0
set cluster_names {}
set index 0
foreach item $cluster_centres {
  lassign $item region x y
  set name [format "%sc%02d" $spare_prefix [incr index]]
  lappend cluster_names $name
  set window($name) [list [expr {$x - $spare_window}] [expr {$y - $spare_window}] \
                          [expr {$x + $spare_window}] [expr {$y + $spare_window}]]
  set cluster_region($name) $region
  lassign $window($name) x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$block dbuToMicrons [$box xMax]] > $x1 && [$block dbuToMicrons [$box xMin]] < $x2
        && [$block dbuToMicrons [$box yMax]] > $y1 && [$block dbuToMicrons [$box yMin]] < $y2} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
}
puts "fill: $fill_removed cells taken out of [llength $cluster_names] windows"

# Create each cluster's spares and ties at its centre
proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    stop_flow "cell $name is not in the libraries"
  }
  return $master
}
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set new_insts {}
foreach name $cluster_names item $cluster_centres {
  lassign $item region x y
  set spares($name) {}
  set low_pins($name) {}
  set high_pins($name) {}
  foreach {master count} $spare_cluster_cells {
    regsub {^sg13g2_} $master {} short
    regsub {_[0-9]+$} $short {} function
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [master_of $master] "${name}_${function}_$copy"]
      lappend spares($name) $inst
      foreach iterm [input_pins $inst] {
        if {[lsearch -exact $spare_high_pins [[$iterm getMTerm] getName]] >= 0} {
          lappend high_pins($name) $iterm
        } else {
          lappend low_pins($name) $iterm
        }
      }
    }
  }
  set ties($name) {}
  foreach {side tie_master} [list low $spare_tie_low high $spare_tie_high] {
    set pins [set ${side}_pins($name)]
    set tie_count [expr {([llength $pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set copy 0} {$copy < $tie_count} {incr copy} {
      set inst [odb::dbInst_create $block [master_of $tie_master] "${name}_tie${side}_$copy"]
      lappend ties($name) [list $side $inst]
    }
  }
  foreach inst [concat $spares($name) [lmap tie $ties($name) {lindex $tie 1}]] {
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
  }
}
puts "cells: [llength $new_insts] spares and ties created"

# Legalize them with every start cell locked
set status_list {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend status_list $inst [$inst getPlacementStatus]
    if {[$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach {inst status} $status_list {
  $inst setPlacementStatus $status
}
check_placement
global_connect

# Check that each cluster stayed in its window
foreach name $cluster_names {
  foreach inst [concat $spares($name) [lmap tie $ties($name) {lindex $tie 1}]] {
    if {![in_box [centre_of $inst] $window($name)]} {
      stop_flow "[$inst getName] was legalized outside its window at [centre_of $inst]"
    }
  }
}

# Tie the inputs, nearest pins first, within the fanout limit
# Pins are taken in order along the row from the tie's side, so that each
# tie net stays within a few cells.
set tie_nets {}
foreach name $cluster_names {
  foreach side {low high} {
    set pins [lsort -command {apply {{a b} {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
      }}} [set ${side}_pins($name)]]
    set copy 0
    foreach item $ties($name) {
      lassign $item tie_side tie
      if {$tie_side ne $side} {
        continue
      }
      set net [odb::dbNet_create $block "${name}_${side}_$copy"]
      [$tie getFirstOutput] connect $net
      foreach iterm [lrange $pins [expr {$copy * $spare_tie_fanout}] [expr {($copy + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend tie_nets $net
      incr copy
    }
  }
}
puts "ties: [llength $tie_nets] tie nets"

# Mark the set dont_touch, now that it is connected
foreach inst $new_insts {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the distances against the bound
set flop_centres {}
set all_centres {}
foreach name $cluster_names {
  set points [lmap inst $spares($name) {centre_of $inst}]
  set centre [mean_point $points]
  lappend all_centres $centre
  foreach inst $spares($name) {
    if {[string match $scan_flop_sizes [[$inst getMaster] getName]]} {
      lappend flop_centres $centre
      break
    }
  }
  set cluster_centre($name) $centre
}
set register_worst 0.0
foreach point $registers {
  set register_worst [expr {max($register_worst, [manhattan $point [lindex $flop_centres [nearest_index $point $flop_centres]]])}]
}
set logic_worst 0.0
foreach point $logic {
  set logic_worst [expr {max($logic_worst, [manhattan $point [lindex $all_centres [nearest_index $point $all_centres]]])}]
}
puts [format "distance: register to spare flops at most %.1f um, logic cell to a cluster at most %.1f um, bound %.1f um" \
  $register_worst $logic_worst $spare_distance_bound]
if {$register_worst > $spare_distance_bound || $logic_worst > $spare_distance_bound} {
  stop_flow "the clusters leave cells beyond the bound of $spare_distance_bound um"
}

# Record the clusters and the chains, which the spares leave as they were
file copy -force [file dirname $start_db]/scan_chains.tsv $layout_dir/scan_chains.tsv
set record [open $layout_dir/spare_clusters.tsv w]
puts $record "cluster\tregion\tx\ty"
foreach name $cluster_names item $cluster_centres {
  lassign $item region x y
  puts $record [format "%s\t%s\t%.2f\t%.2f" $name $region $x $y]
}
close $record
puts "spares: [llength $new_insts] cells added, [llength $tie_nets] tie nets to route"
save_stage 20_spare_place
