# Tie-net routing with the start's wiring held

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
source flow/spare_set.tcl

# Read the placed spares from their DEF
# The router moves the wires of neighbouring nets when it routes new ones,
# and no mark on a net stops it. This session therefore turns every routed
# net into special wiring, which the router only avoids, routes the tie nets
# alone and writes them out. Reading the database instead of the DEF stops
# the router on such nets.
set placed_def $layout_dir/20_spare_place.def
if {![file exists $placed_def]} {
  stop_flow "$placed_def not found"
}
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def
set block [ord::get_db_block]
puts "tie-net route on $placed_def"

# Read the cluster centres
set cluster_centre [dict create]
set clusters [open $layout_dir/spare_clusters.tsv r]
gets $clusters header
while {[gets $clusters line] >= 0} {
  lassign [split $line "\t"] cluster region x y
  dict set cluster_centre $cluster [list $x $y]
}
close $clusters

# Hold every routed net as special wiring
set held 0
set held_nets {}
set shapes 0
set tie_nets 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[string match "${spare_prefix}*" [$net getName]]} {
    incr tie_nets
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "held: $held nets as $shapes special shapes, $tie_nets tie nets to route"

# Find the free spot of a window nearest its centre
# A spot that shut in a cell of the same master before is never taken again.
proc window_of {cluster} {
  lassign [dict get $::cluster_centre $cluster] x y
  lmap value [list [expr {$x - $::spare_window}] [expr {$y - $::spare_window}] \
                   [expr {$x + $::spare_window}] [expr {$y + $::spare_window}]] {$::block micronsToDbu $value}
}
proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
proc free_spot {inst cluster} {
  lassign [window_of $cluster] x1 y1 x2 y2
  lassign [dict get $::cluster_centre $cluster] centre_x centre_y
  set centre_x [$::block micronsToDbu $centre_x]
  set centre_y [$::block micronsToDbu $centre_y]
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y1 || [$row_box yMax] > $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
      continue
    }
    set step [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set row_y [$row_box yMin]
    set taken {}
    foreach other [$::block getInsts] {
      set box [$other getBBox]
      if {$other ne $inst && [overlaps $box $x1 $row_y $x2 [$row_box yMax]]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    foreach fence $::fences {
      if {[overlaps $fence $x1 $row_y $x2 [$row_box yMax]]} {
        lappend taken [list [$fence xMin] [$fence xMax]]
      }
    }
    set first [expr {$origin + (max($x1, $origin) - $origin + $step - 1) / $step * $step}]
    for {set x $first} {$x + $width <= min($x2, [$row_box xMax])} {incr x $step} {
      if {[info exists ::shut_spot([$master getName],$x,$row_y)]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $centre_x) + abs($row_y + [$row_box dy] / 2 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_y [$row getOrient]]
      }
    }
  }
  return $best
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences $box
  }
}

# Route the tie nets, and move the spares that the held wiring shuts in
# A pin that the held wiring covers has no access point, and the router
# stops on it. Its cell then moves to the free spot of its window nearest the
# centre, and never returns to a spot that shut in its master.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set moved_cells {}
set routed 0
for {set round 1} {$round <= 30} {incr round} {
  global_route
  set_thread_count $route_thread_count
  with_output_to_variable text {
    set failed [catch {detailed_route -output_drc $layout_dir/21_spare_route_drc.rpt -verbose 1} message]
  }
  set_thread_count $thread_count
  set names {}
  if {$failed} {
    foreach {match name} [regexp -all -inline "No access point for (${spare_prefix}\\S+?)/" $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {![string match "DRT-0073*" $message] || [llength $names] == 0} {
      puts $text
      stop_flow "the router stopped with $message"
    }
    puts "round $round: cells shut in by the held wiring: [llength $names]"
  } else {
    # A violation left against the held wiring moves the tie net's pin
    # nearest to it
    set drc [count_drc $layout_dir/21_spare_route_check.rpt]
    if {$drc == 0} {
      set routed 1
      break
    }
    set report [open $layout_dir/21_spare_route_check.rpt r]
    set violations [read $report]
    close $report
    foreach {match net_name x1 y1 x2 y2} [regexp -all -inline \
        {srcs:[^\n]*net:(\S+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $violations] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || ![string match "${spare_prefix}*" $net_name]} {
        stop_flow "the router left a violation on $net_name, which is no tie net"
      }
      set spot [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      set nearest ""
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set d [expr {abs([$block dbuToMicrons $pin_x] - [lindex $spot 0]) + abs([$block dbuToMicrons $pin_y] - [lindex $spot 1])}]
        if {$nearest eq "" || $d < [lindex $nearest 0]} {
          set nearest [list $d [[$iterm getInst] getName]]
        }
      }
      lappend names [lindex $nearest 1]
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      stop_flow "the router left $drc violations that name no net"
    }
    puts "round $round: cells beside violations against the held wiring: [llength $names]"
  }

  # Move each to the nearest free spot of its window
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set shut_spot([[$inst getMaster] getName],$x,$y) 1
    regexp "^(${spare_prefix}c\\d+)_" $name -> cluster
    set spot [free_spot $inst $cluster]
    if {$spot eq ""} {
      stop_flow "no free spot is left for $name in its window"
    }
    lassign $spot distance new_x new_y orient
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    lappend moved_cells $name
  }
}
if {!$routed} {
  stop_flow "the spares stay shut in after [expr {$round - 1}] rounds"
}
puts "moved: [llength $moved_cells] moves of [llength [lsort -unique $moved_cells]] spares in [expr {$round - 1}] rounds"
puts "router violations: $drc"
if {$drc} {
  stop_flow "the tie nets left $drc router violations"
}

# Write the routed tie nets and the spares' places
# The held wiring is dropped first. Only the tie nets and the spares are
# taken from this DEF, and some held shapes have widths that DEF cannot hold.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $layout_dir/21_spare_route.def
puts "saved $layout_dir/21_spare_route.def"
