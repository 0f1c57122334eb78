# Floorplan and scan check

source flow/settings.tcl
source flow/common.tcl
source flow/regions.tcl
set_thread_count $thread_count
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$layout_dir/7_scan_chains.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$layout_dir/1_floorplan.def"}]
set passed 0
set failed 0

proc judge {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

proc microns {dbu} {
  [ord::get_db_block] dbuToMicrons $dbu
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

foreach file [list $def $floorplan_def $sdc_func] {
  if {![file exists $file]} {
    puts "ERROR: $file not found"
    exit 1
  }
}

# Read the placed design
puts "reading $def"
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
read_sdc $sdc_func
set die [$block getDieArea]
set core [$block getCoreArea]

# Measure the starting utilization on the cells of the floorplan
puts "reading the cells of $floorplan_def"
set cell_area 0.0
set in_components 0
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $file
set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance + 1e-9}] \
  [format "starting utilization %.2f%% (target %.0f%%, tolerance %.0f points)" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Where the outline follows the netlist, the set core must be the nearest
# whole step to the target, and the window of netlist areas that it admits
# is printed
if {$outline_rule eq "nearest_step"} {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
  lassign [outline_steps [expr {$cell_area - $macro_area}] $macro_area [microns [$row_site getWidth]] \
    [microns [$row_site getHeight]]] wanted steps low high
  judge [expr {round($wanted) == $steps}] [format \
    "core of %d steps is the nearest to %.0f%% (%.2f wanted); it is nearest for %.0f to %.0f um2 of cells, the netlist has %.0f" \
    $steps [expr {100 * $target_utilization}] $wanted $low $high [expr {$cell_area - $macro_area}]]
}

# Outline frozen at the RTL freeze, or set from the netlist
set die_seen [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_seen [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach {name seen frozen} [list die $die_seen $die_area core $core_seen $core_area] {
  set same 1
  foreach a $seen b $frozen {
    if {abs($a - $b) > 0.001} {
      set same 0
    }
  }
  judge $same [format "%s (%.2f %.2f) to (%.2f %.2f) um, frozen (%.2f %.2f) to (%.2f %.2f)" $name {*}$seen {*}$frozen]
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
judge [expr {abs($die_width * $aspect_height - $die_height * $aspect_width) < 0.01}] \
  [format "outline %.2f x %.2f um is %d:%d" $die_width $die_height $aspect_width $aspect_height]

# SRAM orientation and position
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == [llength $srams] / 3}] "[llength $macros] SRAMs ([expr {[llength $srams] / 3}] planned)"
set grid [[ord::get_db_tech] getManufacturingGrid]

# North SRAMs keep the LEF orientation when their pins are on its lower edge
set master [[ord::get_db] findMaster $sram_master]
set low_edge_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [[$mterm getBBox] yMin] == 0} {
    incr low_edge_pins
  }
}
if {$low_edge_pins} {
  array set expected_orient {north R0 south MX}
} else {
  array set expected_orient {north MX south R0}
}

foreach {name column row} $srams {
  set found {}
  foreach inst $macros {
    if {[string first "$name." [$inst getName]] == 0 || [string first "$name/" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    judge 0 "$name holds one SRAM"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge [expr {$orient eq $expected_orient($row)}] "$name is $orient (planned $expected_orient($row), never rotated)"

  # The signal pins must lie on the edge that faces the channel
  set pins_low 0
  set pins_high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} {
      incr pins_low
    } elseif {[$pin yMax] == [$box yMax]} {
      incr pins_high
    }
  }
  set pin_edge($inst) [expr {$pins_low >= $pins_high ? "low" : "high"}]
  if {$row eq "north"} {
    judge [expr {$pins_low > 0 && $pins_high == 0}] "$name pins face south, into the channel"
    judge [expr {[$box yMax] == [$core yMax]}] "$name is flush with the north core edge"
  } else {
    judge [expr {$pins_high > 0 && $pins_low == 0}] "$name pins face north, into the channel"
    judge [expr {[$box yMin] == [$core yMin]}] "$name is flush with the south core edge"
  }
  set column_box($column) $box
  lassign [$inst getOrigin] x y
  judge [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name is fixed on the manufacturing grid"
}
# Every macro origin on the placement site grid (across) from the core
# origin, where the settings ask it; up, the SRAMs stand flush with the north
# or south core edge, and their height is no whole number of rows
if {$macro_site_grid} {
  set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
  set site_dbu [$row_site getWidth]
  set row_dbu [$row_site getHeight]
  foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr {[$box xMin] - [$core xMin]}]
    set dy [expr {[$box yMin] - [$core yMin]}]
    judge [expr {$dx % $site_dbu == 0}] [format \
      "%s origin is %.2f sites from the core origin, on the site grid (%.2f rows up, flush with a core edge)" \
      [$inst getName] [expr {double($dx) / $site_dbu}] [expr {double($dy) / $row_dbu}]]
  }
}
if {[info exists column_box(east)] && [info exists column_box(west)]} {
  judge [expr {[$column_box(east) xMax] == [$core xMax]}] "east SRAM column is flush with the east core edge"
  judge [expr {abs([microns [expr {[$column_box(east) xMin] - [$column_box(west) xMax]}]] - $column_gap) < 0.001}] \
    "SRAM columns stand $column_gap um apart"
}

# Halos and the read-register bands
set halo [$block micronsToDbu $macro_halo]
set band [$block micronsToDbu $read_band]
set rows_inside 0
set cells_inside 0
set band_strangers 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      incr rows_inside
    }
  }
  if {![info exists pin_edge($inst)] || $pin_edge($inst) eq "low"} {
    set band_y1 [expr {$y1 - $band}]
    set band_y2 $y1
  } else {
    set band_y1 $y2
    set band_y2 [expr {$y2 + $band}]
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[overlaps $cell_box $x1 $y1 $x2 $y2]} {
      incr cells_inside
    } elseif {[overlaps $cell_box [$box xMin] $band_y1 [$box xMax] $band_y2] && [$cell getGroup] eq "NULL"} {
      incr band_strangers
    }
  }
}
judge [expr {$rows_inside == 0}] "no row within the $macro_halo um halos ($rows_inside found)"
judge [expr {$cells_inside == 0}] "no cell within the $macro_halo um halos ($cells_inside found)"
judge [expr {$band_strangers == 0}] "only read registers and ties in the $read_band um pin-edge bands ($band_strangers others)"

# Cell density of each standard-cell region against the average, where the
# settings fence units into regions
if {[llength $unit_regions]} {
  set total_area 0.0
  set total_cells 0.0
  foreach {name box} [standard_cell_regions] {
    lassign $box x1 y1 x2 y2
    set region_area($name) [expr {($x2 - $x1) * ($y2 - $y1)}]
    set cells_area($name) 0.0
    set lo_x($name) [$block micronsToDbu $x1]
    set lo_y($name) [$block micronsToDbu $y1]
    set hi_x($name) [$block micronsToDbu $x2]
    set hi_y($name) [$block micronsToDbu $y2]
    set total_area [expr {$total_area + $region_area($name)}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach name [array names region_area] {
      if {$cx >= $lo_x($name) && $cx < $hi_x($name) && $cy >= $lo_y($name) && $cy < $hi_y($name)} {
        set cells_area($name) [expr {$cells_area($name) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        set total_cells [expr {$total_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  set average [expr {100 * $total_cells / $total_area}]
  puts [format "regions: %.0f um2 of cells in %.0f um2, %.1f%% on average" $total_cells $total_area $average]
  foreach name [lsort [array names region_area]] {
    set density [expr {100 * $cells_area($name) / $region_area($name)}]
    judge [expr {abs($density - $average) <= $region_density_tolerance}] [format \
      "%s region holds %.0f um2 of cells in %.0f um2, %.1f%% (average %.1f%%, tolerance %.1f points)" \
      $name $cells_area($name) $region_area($name) $density $average $region_density_tolerance]
  }
}

# Pin sides
set west_end [expr {[$core xMax]}]
foreach inst $macros {
  set west_end [expr {min($west_end, [[$inst getBBox] xMin] - $halo)}]
}
foreach {side patterns} [list west $west_pins east $east_pins north $north_pins south $south_pins] {
  set wrong {}
  set count 0
  foreach port [get_ports $patterns] {
    set bterm [sta::sta_to_db_port $port]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set ok [switch $side {
      west { expr {[$pin xMin] == [$die xMin]} }
      east { expr {[$pin xMax] == [$die xMax]} }
      north { expr {[$pin yMax] == [$die yMax] && [$pin xMin] + [$pin xMax] <= 2 * $west_end} }
      south { expr {[$pin yMin] == [$die yMin] && [$pin xMin] + [$pin xMax] <= 2 * $west_end} }
    }]
    if {!$ok} {
      lappend wrong [get_full_name $port]
    }
    incr count
  }
  judge [expr {$count > 0 && ![llength $wrong]}] "$count pins on the $side edge[expr {[llength $wrong] ? ", wrong: $wrong" : ""}]"
}

# West pins level with the registers that read them, where the settings ask
if {[llength $west_pin_units]} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $west_pin_units {
      if {[[$inst getMaster] isSequential] && [string first "$unit." [$inst getName]] == 0} {
        set sum [expr {$sum + ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
        incr count
      }
    }
  }
  set low Inf
  set high -Inf
  foreach port [get_ports $west_pins] {
    set pin [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
    set low [expr {min($low, ([$pin yMin] + [$pin yMax]) / 2)}]
    set high [expr {max($high, ([$pin yMin] + [$pin yMax]) / 2)}]
  }
  set target [expr {$count ? $sum / $count : 0}]
  set middle [expr {($low + $high) / 2.0}]
  set at_edge [expr {abs($high - ([$core yMax] - [$block micronsToDbu 20])) < [$block micronsToDbu 1]
    || abs($low - ([$core yMin] + [$block micronsToDbu 20])) < [$block micronsToDbu 1]}]
  judge [expr {$count > 0 && (abs($middle - $target) <= [$block micronsToDbu 20] || $at_edge)}] \
    [format "west pins centred at %.2f um, registers of %s at %.2f um (within 20 um, or at the edge's limit)" \
      [microns [expr {round($middle)}]] [join $west_pin_units] [microns [expr {round($target)}]]]
}

# Pins where the released layout put them, where the settings name a list
if {$pin_list ne ""} {
  set moved {}
  set listed 0
  foreach {name layer x1 y1 x2 y2} [read_pin_list $pin_list] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend moved "$name (missing)"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bpin getBBox]
    set layer_name [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set equal [expr {$layer_name eq $layer}]
    foreach have $found want [list $x1 $y1 $x2 $y2] {
      if {abs($have - $want) > 0.0005} {
        set equal 0
      }
    }
    if {!$equal} {
      lappend moved $name
    }
    incr listed
  }
  judge [expr {$listed > 0 && ![llength $moved]}] \
    "$listed pins on the layer and shape of $pin_list[expr {[llength $moved] ? ", moved: [join [lrange $moved 0 9] {, }]" : ""}]"
}

# Pins in the order of a released list on each edge, where the settings name
# one, with the edges of 1.0
if {$pin_order ne ""} {
  set listed [read_pin_list $pin_order]
  set listed_width 0.0
  set listed_height 0.0
  foreach {name layer x1 y1 x2 y2} $listed {
    set listed_width [expr {max($listed_width, $x2)}]
    set listed_height [expr {max($listed_height, $y2)}]
  }
  set sides {}
  foreach {name layer x1 y1 x2 y2} $listed {
    set side [expr {$x1 == 0 ? "west" : $x2 == $listed_width ? "east" : $y1 == 0 ? "south" : "north"}]
    lappend listed_order($side) [list $name [expr {$side in {west east} ? $y1 + $y2 : $x1 + $x2}]]
    lappend sides $side
  }
  foreach side [lsort -unique $sides] {
    set names {}
    foreach pair [lsort -real -index 1 $listed_order($side)] {
      lappend names [lindex $pair 0]
    }
    set placed {}
    set off_edge {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend off_edge $name
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set on_edge [switch $side {
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
        north { expr {[$box yMax] == [$die yMax]} }
      }]
      if {!$on_edge} {
        lappend off_edge $name
      }
      lappend placed [list $name [expr {$side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]]
    }
    set order {}
    foreach pair [lsort -integer -index 1 $placed] {
      lappend order [lindex $pair 0]
    }
    set first_change ""
    foreach want $names have $order {
      if {$want ne $have} {
        set first_change "$have where the list has $want"
        break
      }
    }
    judge [expr {![llength $off_edge] && $first_change eq ""}] [format "%d pins on the %s edge in the order of %s%s%s" \
      [llength $names] $side $pin_order [expr {[llength $off_edge] ? ", off the edge: [join $off_edge {, }]" : ""}] \
      [expr {$first_change ne "" ? ", out of order: $first_change" : ""}]]
  }
}

# Clock pin below the centroid of the core clock sinks
# A pin list fixes clk where the released layout put it, so this is then
# judged by the list above.
set sum_x 0.0
set sinks 0
foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  incr sinks
}
set centroid_x [expr {$sum_x / $sinks}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0}]
set reachable_x [expr {min($centroid_x, $west_end)}]
if {$pin_list eq ""} {
  judge [expr {abs($clock_x - $reachable_x) <= [$block micronsToDbu 20]}] \
    [format "clk pin at %.2f um, below the sink centroid at %.2f um as far as the west half allows" \
      [microns [expr {round($clock_x)}]] [microns [expr {round($centroid_x)}]]]
} else {
  puts [format "clk pin at %.2f um from the pin list, %.2f um from the sink centroid at %.2f um" \
    [microns [expr {round($clock_x)}]] [microns [expr {round(abs($clock_x - $centroid_x))}]] [microns [expr {round($centroid_x)}]]]
}

# Scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_sizes [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set scan_count [llength $scan_flops]
foreach {clock chains} $scan_chains {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    lappend domain([sta::sta_to_db_inst $cell]) $clock
  }
}
set unclocked 0
set mixed 0
foreach inst $scan_flops {
  if {![info exists domain($inst)]} {
    incr unclocked
  } elseif {[llength $domain($inst)] > 1} {
    incr mixed
  }
}
judge [expr {$unclocked == 0 && $mixed == 0}] \
  "$scan_count scan flops, each on one chain clock ($unclocked on none, $mixed on several)"
set chain_clocks {}
foreach {clock chains} $scan_chains {
  for {set k 0} {$k < $chains} {incr k} {
    lappend chain_clocks $clock
  }
}

# The next link of a chain lies behind buffers and inverters on the net
proc chain_next {net out_name} {
  set queue [list $net]
  set flops {}
  set out 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        set out 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match $::scan_flop_sizes $master]} {
        lappend flops $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  list $out $flops
}

set chained 0
set index 0
foreach clock $chain_clocks {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set clocks {}
  set reached_out 0
  set broken 0
  while {!$reached_out && !$broken && [llength $flops] <= $scan_count} {
    lassign [chain_next $net scan_out\[$index\]] reached_out next
    if {$reached_out && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      set broken 1
      break
    }
    set inst [lindex $next 0]
    lappend flops $inst
    lappend clocks {*}[expr {[info exists domain($inst)] ? $domain($inst) : "none"}]
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
  judge [expr {$reached_out && !$broken && [llength $flops] > 0 && $clocks eq $clock \
      && ![string match $synchronizer_first_stage $last]}] \
    "chain $index: scan_in\[$index\] to scan_out\[$index\], [llength $flops] flops on $clocks, ending at $last"
  incr chained [llength $flops]
  incr index
}
judge [expr {$chained == $scan_count}] "$chained of $scan_count scan flops in [llength $chain_clocks] chains"

# Routing layers
judge [expr {$min_signal_layer eq "Metal2" && $max_signal_layer eq "TopMetal1"}] \
  "signal routing set to $min_signal_layer-$max_signal_layer"
set top_layer_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
        incr top_layer_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_layer_shapes
      }
    }
  }
}
judge [expr {$top_layer_shapes == 0}] "nothing on TopMetal2 ($top_layer_shapes shapes)"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  judge [expr {[lsort -unique $layers] eq "TopMetal1"}] "$supply pins on [lsort -unique $layers]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
