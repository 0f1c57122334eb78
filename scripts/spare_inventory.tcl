# Spare-cell inventory

source flow/settings.tcl
source flow/spare_set.tcl
set def_file [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "$layout_dir/final.def"}]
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

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# Read the layout
if {![file exists $def_file]} {
  puts "ERROR: $def_file not found"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
puts "inventory: $def_file"

# Collect the spares and ties by cluster
set spare_masters {}
foreach {master count} $spare_cluster_cells {
  lappend spare_masters $master
}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${spare_prefix}*" $name]} {
    continue
  }
  if {![regexp "^(${spare_prefix}c\\d+)_" $name -> cluster]} {
    judge 0 "$name carries the spare prefix but names no cluster"
    continue
  }
  if {[lsearch -exact $clusters $cluster] < 0} {
    lappend clusters $cluster
    set members($cluster) {}
  }
  lappend members($cluster) $inst
}
set clusters [lsort $clusters]
set expected_clusters 0
foreach {region count} $spare_region_clusters {
  incr expected_clusters $count
}
puts "inventory: [llength $clusters] clusters found"

# Count the cells by type
array set type_count {}
foreach cluster $clusters {
  foreach inst $members($cluster) {
    incr type_count([[$inst getMaster] getName])
  }
}
foreach master [lsort [array names type_count]] {
  puts [format "type %-18s %5d" $master $type_count($master)]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the leaves of the clock tree with room for another sink
set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match $scan_flop_sizes [[[$iterm getInst] getMaster] getName]]} {
      incr clock_pins
    }
  }
  if {$driver ne "NULL" && $clock_pins > 0 && [$net getITermCount] - 1 < $clock_fanout_limit} {
    lappend leaf_drivers [$driver getInst]
  }
}
puts "inventory: [llength $leaf_drivers] clock leaves with fewer than $clock_fanout_limit sinks"

# Check each cluster's mix, its ties and their connections
proc centre_of {inst} {
  set box [$inst getBBox]
  list [$::block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [$::block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_centres {}
set all_centres {}
set total 0
foreach cluster $clusters {
  array unset found
  set ties {}
  set spares {}
  foreach inst $members($cluster) {
    set master [[$inst getMaster] getName]
    incr found($master)
    if {$master eq $spare_tie_low || $master eq $spare_tie_high} {
      lappend ties $inst
    } else {
      lappend spares $inst
    }
  }
  set mix_ok 1
  foreach {master count} $spare_cluster_cells {
    if {![info exists found($master)] || $found($master) != $count} {
      set mix_ok 0
    }
  }
  foreach master [array names found] {
    if {[lsearch -exact [concat $spare_masters [list $spare_tie_low $spare_tie_high]] $master] < 0} {
      set mix_ok 0
    }
  }

  # Every spare input sits on a tie net of its own cluster, every output is
  # open, and each tie net joins only its tie and spares of the cluster
  set wiring_faults {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
          lappend wiring_faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$net eq "NULL"} {
        lappend wiring_faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [lsearch -exact $ties [$driver getInst]] < 0} {
        lappend wiring_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which no tie of $cluster drives"
        continue
      }
      set wanted [expr {[lsearch -exact $spare_high_pins [[$iterm getMTerm] getName]] >= 0 ? $spare_tie_high : $spare_tie_low}]
      if {[[[$driver getInst] getMaster] getName] ne $wanted} {
        lappend wiring_faults "[$inst getName]/[[$iterm getMTerm] getName] is tied by the wrong tie cell"
      }
    }
  }
  foreach tie $ties {
    set output [$tie getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      lappend wiring_faults "[$tie getName] drives nothing"
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie} {
        continue
      }
      incr loads
      if {[lsearch -exact $spares [$iterm getInst]] < 0} {
        lappend wiring_faults "[$net getName] of [$tie getName] reaches [[$iterm getInst] getName]"
      }
    }
    if {[$net getBTermCount] > 0} {
      lappend wiring_faults "[$net getName] of [$tie getName] reaches a port"
    }
    if {$loads > $spare_tie_fanout} {
      lappend wiring_faults "[$tie getName] holds $loads pins, above $spare_tie_fanout"
    }
  }

  # Take the mean place of the spares as the cluster's centre
  set sum_x 0.0
  set sum_y 0.0
  set has_flop 0
  foreach inst $spares {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[string match $scan_flop_sizes [[$inst getMaster] getName]]} {
      set has_flop 1
    }
  }
  set centre [list [expr {$sum_x / max(1, [llength $spares])}] [expr {$sum_y / max(1, [llength $spares])}]]
  lappend all_centres $centre
  if {$has_flop} {
    lappend flop_centres $centre
  }
  incr total [llength $members($cluster)]
  puts [format "cluster %s: centre %.1f %.1f, %d spares, %d ties" $cluster {*}$centre [llength $spares] [llength $ties]]
  judge $mix_ok "$cluster holds the stated mix of spares and ties"
  set spread 0.0
  foreach inst $members($cluster) {
    set spread [expr {max($spread, [manhattan [centre_of $inst] $centre])}]
  }
  judge [expr {$spread <= 2 * $spare_window}] \
    [format "%s cells within %.1f um of its centre (limit %.1f um)" $cluster $spread [expr {2 * $spare_window}]]

  # The spare clock gate and a leaf of the tree must reach the spare flops
  set gate_distance 0.0
  set gates [lsearch -all -inline -glob [lmap inst $spares {[$inst getMaster] getName}] sg13g2_*lgcp*]
  foreach gate $spares {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    foreach flop $spares {
      if {[string match $scan_flop_sizes [[$flop getMaster] getName]]} {
        set gate_distance [expr {max($gate_distance, [manhattan [centre_of $gate] [centre_of $flop]])}]
      }
    }
  }
  set leaf_distance Inf
  foreach driver $leaf_drivers {
    set leaf_distance [expr {min($leaf_distance, [manhattan [centre_of $driver] $centre])}]
  }
  judge [expr {[llength $gates] > 0 && $gate_distance <= $spare_clock_reach && $leaf_distance <= $spare_clock_reach}] \
    [format "%s clock gate within %.1f um of its flops, a clock leaf with room %.1f um from its centre (limit %.1f um)" \
      $cluster $gate_distance $leaf_distance $spare_clock_reach]
  foreach fault [lrange $wiring_faults 0 4] {
    puts "  $fault"
  }
  judge [expr {[llength $wiring_faults] == 0}] "$cluster is tied off and connected to nothing else ([llength $wiring_faults] faults)"
}
judge [expr {[llength $clusters] == $expected_clusters}] "[llength $clusters] clusters, $expected_clusters stated"
puts "inventory: $total spares and ties"

# Measure the distances from the design's cells to the clusters
# Registers are the scan flops outside the set. Logic is every other cell
# but fill, ties, diodes, clock gates and the clock tree's buffers.
proc nearest {point centres} {
  set best Inf
  foreach centre $centres {
    set best [expr {min($best, [manhattan $point $centre])}]
  }
  return $best
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set register_worst 0.0
set register_name ""
set register_count 0
set logic_worst 0.0
set logic_name ""
set logic_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "${spare_prefix}*" [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $scan_flop_sizes $master]} {
    set d [nearest [centre_of $inst] $flop_centres]
    incr register_count
    if {$d > $register_worst} {
      set register_worst $d
      set register_name [$inst getName]
    }
  } elseif {[lsearch -exact $fill_cells $master] < 0 && $master ne $antenna_diode && ![string match sg13g2_tie* $master]
            && ![string match sg13g2_*lgcp* $master] && ![drives_clock $inst]} {
    set d [nearest [centre_of $inst] $all_centres]
    incr logic_count
    if {$d > $logic_worst} {
      set logic_worst $d
      set logic_name [$inst getName]
    }
  }
}
judge [expr {$register_count > 0 && $register_worst <= $spare_distance_bound}] \
  [format "%d registers within %.1f um of a cluster with spare flops (worst %.1f um, %s)" \
    $register_count $spare_distance_bound $register_worst $register_name]
judge [expr {$logic_count > 0 && $logic_worst <= $spare_distance_bound}] \
  [format "%d logic cells within %.1f um of a cluster (worst %.1f um, %s)" \
    $logic_count $spare_distance_bound $logic_worst $logic_name]
finish
