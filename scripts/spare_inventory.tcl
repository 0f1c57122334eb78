# Spare-cell inventory

source flow/settings.tcl
source flow/spare_set.tcl
set def_file [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "$layout_dir/final.def"}]
set patch_file [expr {[info exists ::env(SPARE_PATCH)] ? $::env(SPARE_PATCH) : ""}]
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

set open 0
proc finish {} {
  puts "$::passed passed, $::failed failed, $::open open"
  exit [expr {$::failed ? 1 : 0}]
}

# An item that misses and stands in tb/pending (or the list that
# SPARE_PENDING names) under this layout's name is open: it is printed with
# its reason and does not fail the run. A listed item that passes fails, so
# that the list is kept true.
proc pending_reason {item} {
  set list [expr {[info exists ::env(SPARE_PENDING)] ? $::env(SPARE_PENDING) : "tb/pending"}]
  if {![info exists ::open_items_name] || ![file exists $list]} {
    return ""
  }
  set file [open $list r]
  set reason ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key text] && $key eq "$::open_items_name:$item"} {
      set reason $text
    }
  }
  close $file
  return $reason
}
proc judge_item {item ok text} {
  set reason [pending_reason $item]
  if {$reason eq ""} {
    judge $ok $text
  } elseif {$ok} {
    judge 0 "$text, but tb/pending still lists $item"
  } else {
    incr ::open
    puts "OPEN $text (tb/pending: $reason)"
  }
}

proc listed {items {limit 6}} {
  set text [join [lrange $items 0 [expr {$limit - 1}]] ", "]
  if {[llength $items] > $limit} {
    append text " and [expr {[llength $items] - $limit}] more"
  }
  return $text
}

# Read the layout
foreach path [list $def_file $patch_file] {
  if {$path ne "" && ![file exists $path]} {
    puts "ERROR: $path not found"
    exit 1
  }
}
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
puts "inventory: $def_file"

# A set designed in with the layout brings its own cluster count, clock and
# tie layers, which the settings of its layout announce with spare_design.
set designed_in [expr {[info exists spare_design] && $spare_design}]
if {$designed_in} {
  set cluster_file [file dirname $def_file]/spare_clusters.tsv
  if {![file exists $cluster_file]} {
    puts "ERROR: $cluster_file not found"
    exit 1
  }
  set record [open $cluster_file r]
  set designed_clusters [expr {[llength [split [string trim [read $record]] "\n"]] - 1}]
  close $record
  puts "inventory: designed-in set of $designed_clusters clusters ($cluster_file)"
}

# Read the spare pins that the patch moves
set used [dict create]
if {$patch_file ne ""} {
  set patch [open $patch_file r]
  while {[gets $patch line] >= 0} {
    lassign [split $line "\t"] instance pin net
    if {[string match "${spare_prefix}*" $instance]} {
      dict lappend used $instance [list $pin $net]
    }
  }
  close $patch
  puts "inventory: $patch_file uses [dict size $used] spares"
}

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
if {$designed_in} {
  set expected_clusters $designed_clusters
}
puts "inventory: [llength $clusters] clusters found"

# List the used spares and check their pins against the patch
if {$patch_file ne ""} {
  set absent {}
  set differing {}
  set rows 0
  foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend absent $name
      continue
    }
    regexp "^(${spare_prefix}c\\d+)_" $name -> cluster
    puts "used $name: $cluster [[$inst getMaster] getName]"
    foreach row [dict get $used $name] {
      lassign $row pin net_name
      incr rows
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"
          || [string map {\\ ""} [[$iterm getNet] getName]] ne $net_name} {
        lappend differing "$name/$pin"
      }
    }
  }
  judge [expr {[llength $absent] == 0}] \
    "the layout holds the [dict size $used] spares that the patch uses ([llength $absent] absent[expr {[llength $absent] ? ": [listed $absent]" : ""}])"
  judge [expr {[llength $differing] == 0}] \
    "the used spares carry the $rows connections of the patch ([llength $differing] differ[expr {[llength $differing] ? ": [listed $differing]" : ""}])"
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [$::block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [$::block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {point insts} {
  set best Inf
  foreach inst $insts {
    set best [expr {min($best, [manhattan $point [centre_of $inst]])}]
  }
  return $best
}

# Trace a clock net up to its port, or to the clock gate that drives it
proc clock_source {net} {
  for {set level 0} {$level < 32} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return gate
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
  return unknown
}

# Find the leaves of the clock tree with room for another sink
# A leaf counts only where every sink is a register clock pin. A net that
# also feeds clock gates or tree buffers sits a level up the tree, and a spare
# flop on it would clock early. The 1.2 count took any net with one register
# clock pin among its sinks, and is kept beside the new one for comparison.
set leaf_drivers {}
set old_leaf_drivers {}
set leaves_by_source [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  set sinks [expr {[$net getITermCount] - 1}]
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match $scan_flop_sizes [[[$iterm getInst] getMaster] getName]]} {
      incr clock_pins
    }
  }
  if {$driver eq "NULL" || $clock_pins == 0 || $sinks >= $clock_fanout_limit} {
    continue
  }
  lappend old_leaf_drivers [$driver getInst]
  if {$clock_pins == $sinks} {
    lappend leaf_drivers [$driver getInst]
    dict lappend leaves_by_source [clock_source $net] [$driver getInst]
  }
}
puts "inventory: [llength $leaf_drivers] clock leaves with fewer than $clock_fanout_limit sinks, all register clock pins\
  ([llength $old_leaf_drivers] by the 1.2 count)"
puts "inventory: leaves with room by source:[join [lmap source [lsort [dict keys $leaves_by_source]] {
  format " %d %s" [llength [dict get $leaves_by_source $source]] [expr {$source eq "gate" ? "behind a clock gate" : "on $source"}]
}] ,]"

# Check each cluster's mix, its ties and their connections
set total 0
set centres [dict create]
foreach cluster $clusters {
  array unset found
  array unset used_count
  set ties {}
  set spares {}
  foreach inst $members($cluster) {
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie_low || $master eq $spare_tie_high} {
      lappend ties $inst
      incr found($master)
    } else {
      lappend spares $inst
      if {[dict exists $used [$inst getName]]} {
        incr used_count($master)
      } else {
        incr found($master)
      }
    }
  }
  set spares_of($cluster) $spares

  # Compare the spares left with the stated mix less the used ones
  set mix_ok 1
  foreach {master count} $spare_cluster_cells {
    set wanted [expr {$count - ([info exists used_count($master)] ? $used_count($master) : 0)}]
    set have [expr {[info exists found($master)] ? $found($master) : 0}]
    if {$have != $wanted} {
      set mix_ok 0
    }
  }
  foreach master [array names found] {
    if {[lsearch -exact [concat $spare_masters [list $spare_tie_low $spare_tie_high]] $master] < 0} {
      set mix_ok 0
    }
  }
  set used_in($cluster) 0
  foreach master [array names used_count] {
    incr used_in($cluster) $used_count($master)
  }

  # Every spare input sits on a tie net of its own cluster, every output is
  # open, and each tie net joins only its tie and spares of the cluster
  # The spares that the patch uses are taken as part of the design.
  set wiring_faults {}
  foreach inst $spares {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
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
      if {$designed_in && [string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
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
      # A patch may leave a tie with no load, and the change can drop its net
      if {$used_in($cluster) == 0} {
        lappend wiring_faults "[$tie getName] drives nothing"
      }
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
  foreach inst $spares {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {$sum_x / max(1, [llength $spares])}] [expr {$sum_y / max(1, [llength $spares])}]]
  dict set centres $cluster $centre
  incr total [llength $members($cluster)]
  puts [format "cluster %s: centre %.1f %.1f, %d spares, %d ties" $cluster {*}$centre [llength $spares] [llength $ties]]
  if {$used_in($cluster)} {
    judge $mix_ok "$cluster holds the stated mix of spares and ties, less $used_in($cluster) used by the patch"
  } else {
    judge $mix_ok "$cluster holds the stated mix of spares and ties"
  }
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
  set leaf_distance [nearest $centre $leaf_drivers]
  set old_leaf_distance [nearest $centre $old_leaf_drivers]
  if {!$designed_in} {
    judge [expr {[llength $gates] > 0 && $gate_distance <= $spare_clock_reach && $leaf_distance <= $spare_clock_reach}] \
      [format "%s clock gate within %.1f um of its flops, a clock leaf with room %.1f um from its centre (limit %.1f um, %.1f um by the 1.2 count)" \
        $cluster $gate_distance $leaf_distance $spare_clock_reach $old_leaf_distance]
  } else {
    judge [expr {[llength $gates] > 0 && $gate_distance <= $spare_clock_reach}] \
      [format "%s clock gate within %.1f um of its flops (limit %.1f um)" $cluster $gate_distance $spare_clock_reach]

    # Find a clock that runs every cycle: the cluster's gate with its clock
    # pin on an ungated leaf, or else an ungated leaf with room in reach
    # The tree has already wired the gate, however far its leaf driver
    # stands, so the gate itself is the source that must lie within reach.
    set source_text ""
    foreach gate $spares {
      if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
      }
      set net [[$gate findITerm CLK] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set distance [manhattan [centre_of $gate] $centre]
      set driver_distance [manhattan [centre_of $gate] [centre_of [[$net getFirstOutput] getInst]]]
      if {[clock_source $net] eq $spare_clock_port && $distance <= $spare_clock_reach} {
        set source_text [format "%s/CLK on %s of %s, %.1f um from the centre, %.1f um from its leaf driver" \
          [$gate getName] [$net getName] $spare_clock_port $distance $driver_distance]
        break
      }
    }
    if {$source_text eq "" && [dict exists $leaves_by_source $spare_clock_port]} {
      set best ""
      set best_distance Inf
      foreach driver [dict get $leaves_by_source $spare_clock_port] {
        set distance [manhattan $centre [centre_of $driver]]
        if {$distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
      if {$best_distance <= $spare_clock_reach} {
        set source_text [format "leaf %s of %s with room, %.1f um from the centre" \
          [[[$best getFirstOutput] getNet] getName] $spare_clock_port $best_distance]
      }
    }
    if {$source_text ne ""} {
      puts "clock $cluster: $source_text"
    }
    judge [expr {$source_text ne ""}] \
      [format "%s clock source on an ungated %s leaf within %.1f um%s" $cluster $spare_clock_port $spare_clock_reach \
        [expr {$source_text eq "" ? " (none: the gate's clock pin is on no such leaf and no leaf with room is in reach)" : ""}]]
  }
  foreach fault [lrange $wiring_faults 0 4] {
    puts "  $fault"
  }
  judge [expr {[llength $wiring_faults] == 0}] "$cluster is tied off and connected to nothing else ([llength $wiring_faults] faults)"
}
judge [expr {[llength $clusters] == $expected_clusters}] "[llength $clusters] clusters, $expected_clusters stated"

# Collect the layers of every tie net's wiring
# A designed-in set keeps its tie nets to Metal1 and Metal2, so that a later
# change that frees a spare input touches no higher mask.
if {$designed_in} {
  set allowed_layers [lsort -unique [list Metal1 $spare_tie_layer]]
  set tie_net_count 0
  set layers_found [dict create]
  set off_layers {}
  set unrouted {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {![regexp "^${spare_prefix}c\\d+_(low|high)_\\d+\$" [$net getName]]} {
      continue
    }
    incr tie_net_count
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set layers {}
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      dict incr layers_found $layer
      if {[lsearch -exact $allowed_layers $layer] < 0} {
        lappend off_layers "[$net getName] on $layer"
      }
    }
  }
  puts "ties: $tie_net_count tie nets, layers found:[join [lmap layer [lsort [dict keys $layers_found]] {format " %s (%d nets)" $layer [dict get $layers_found $layer]}] ,]"
  judge [expr {$tie_net_count > 0 && [llength $unrouted] == 0}] \
    "every one of $tie_net_count tie nets is routed ([llength $unrouted] unrouted[expr {[llength $unrouted] ? ": [listed $unrouted]" : ""}])"
  judge_item tie_layers [expr {$tie_net_count > 0 && [llength $off_layers] == 0}] \
    "every tie net only on [join $allowed_layers { and }] ([llength $off_layers] off[expr {[llength $off_layers] ? ": [listed $off_layers]" : ""}])"
}
puts "inventory: $total spares and ties"

# Give the reach to the leaves of each source
foreach source [lsort [dict keys $leaves_by_source]] {
  if {$source eq "gate"} {
    continue
  }
  set worst 0.0
  set worst_cluster ""
  foreach cluster $clusters {
    set distance [nearest [dict get $centres $cluster] [dict get $leaves_by_source $source]]
    if {$distance > $worst} {
      set worst $distance
      set worst_cluster $cluster
    }
  }
  puts [format "inventory: the nearest leaf with room on %s and no clock gate above it lies up to %.1f um from a cluster centre (%s)" \
    $source $worst $worst_cluster]
}

# Probe the spare pins with the layout's wiring held
# pin_access judges each cell pattern alone, blind to wires and obstructions,
# and the router looks for a way into a pin only when it routes a net there.
# So every routed net is held as special wiring, as the tie-net route holds
# it, and the nets on spare pins are routed anew: the tie nets, the patch's
# nets and one net per cluster that joins its open spare pins. A pin that the
# router then names as shut in has no access point under the held wiring.
set spare_pins [dict create]
set open_spare_pins [dict create]
set rerouted [dict create]
set probe_faults {}
foreach cluster $clusters {
  set open_pins {}
  foreach inst $spares_of($cluster) {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      dict set spare_pins $iterm 1
      if {[$iterm getNet] eq "NULL"} {
        lappend open_pins $iterm
        dict set open_spare_pins $iterm 1
      } else {
        dict set rerouted [[$iterm getNet] getName] 1
      }
    }
  }
  if {[llength $open_pins] == 1} {
    lappend probe_faults "[[[lindex $open_pins 0] getInst] getName]/[[[lindex $open_pins 0] getMTerm] getName] is the only open pin of $cluster"
  }
  if {[llength $open_pins] > 1} {
    set probe [odb::dbNet_create $block access_probe_$cluster]
    foreach iterm $open_pins {
      $iterm connect $probe
    }
  }
}

# Hold every other routed net as special wiring
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[string match "${spare_prefix}*" [$net getName]] || [dict exists $rerouted [$net getName]]} {
    odb::dbWire_destroy $wire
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
  incr held
}
puts "access: held $held nets as $shapes special shapes, [dict size $rerouted] nets on spare pins to route anew"

# Route until no pin is named, taking each named pin off its net
# The router names about twenty pins a call, so this takes a few rounds.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set shut_in [dict create]
set other_shut_in {}
set probed 0
for {set round 1} {!$probed} {incr round} {
  global_route
  with_output_to_variable text {
    set route_failed [catch {detailed_route -verbose 0 -skip_antennas} message]
  }
  if {!$route_failed} {
    set probed 1
    break
  }
  set named [regexp -all -inline {No access point for (\S+)/(\S+) \(} $text]
  if {![string match "DRT-0073*" $message] || [llength $named] == 0} {
    puts $text
    lappend probe_faults "the router stopped with $message"
    break
  }
  set taken_off 0
  foreach {match inst_name pin_name} $named {
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $spare_pins $iterm]} {
      dict set shut_in $iterm 1
    } else {
      lappend other_shut_in "$inst_name/$pin_name"
    }
    $iterm disconnect
    incr taken_off
  }
  puts "access: round $round, shut in: $taken_off"
  if {$taken_off == 0} {
    lappend probe_faults "the router names pins that are off their nets or not in the layout"
    break
  }
}
foreach fault $probe_faults {
  puts "  $fault"
}
judge [expr {$probed && [llength $probe_faults] == 0}] \
  "the router judged all [dict size $spare_pins] spare pins under the held wiring"
if {[llength $other_shut_in] > 0} {
  set other_shut_in [lsort -unique $other_shut_in]
  puts "access: design pins on the rerouted nets shut in too: [llength $other_shut_in] ([listed $other_shut_in])"
}

# Write every spare pin and its access
set access_file [file rootname $def_file]_spare_access.tsv
set access [open $access_file w]
puts $access "cluster\tinstance\ttype\tpin\tdirection\tuse\taccess"
set reachable [dict create]
foreach cluster $clusters {
  foreach inst $spares_of($cluster) {
    set reached 1
    foreach iterm [$inst getITerms] {
      if {![dict exists $spare_pins $iterm]} {
        continue
      }
      set none [dict exists $shut_in $iterm]
      set reached [expr {$reached && !$none}]
      puts $access [join [list $cluster [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [expr {[$iterm isOutputSignal] ? "output" : "input"}] \
        [expr {[dict exists $used [$inst getName]] ? "used" : "spare"}] \
        [expr {$none ? "none" : "found"}]] "\t"]
    }
    dict set reachable $inst [expr {$reached && $probed}]
  }
}
close $access

# Report the reachable spares of each cluster
set type_left [dict create]
set type_reachable [dict create]
set reachable_total 0
set left_total 0
foreach cluster $clusters {
  set left 0
  set reached 0
  set pins {}
  foreach inst $spares_of($cluster) {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[dict exists $shut_in $iterm]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    incr left
    dict incr type_left "$cluster $master"
    dict incr type_left $master
    if {[dict get $reachable $inst]} {
      incr reached
      dict incr type_reachable "$cluster $master"
      dict incr type_reachable $master
    }
  }
  incr left_total $left
  incr reachable_total $reached
  puts "access $cluster: $reached of $left spares reachable[expr {[llength $pins] ? ", shut in: [listed $pins]" : ""}]"
  foreach master $spare_masters {
    if {![dict exists $type_reachable "$cluster $master"]} {
      puts "access $cluster: no reachable $master[expr {[dict exists $type_left "$cluster $master"] ? "" : ", none left"}]"
    }
  }
}
puts "access: $reachable_total of $left_total spares reachable, [dict size $shut_in] of [dict size $spare_pins] spare pins shut in"
if {$designed_in} {
  set shut_in_names [lmap iterm [dict keys $shut_in] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  judge [expr {$probed && [dict size $shut_in] == 0}] \
    "every spare pin has access under the held wiring ([dict size $shut_in] of [dict size $spare_pins] shut in[expr {[dict size $shut_in] ? ": [listed [lsort $shut_in_names]]" : ""}])"
}
puts "access: pins written to $access_file"

# Judge the used spares on the pins that they connect
if {[dict size $used] > 0} {
  set used_pins {}
  set used_open_pins {}
  foreach iterm [dict keys $shut_in] {
    if {[dict exists $used [[$iterm getInst] getName]]} {
      if {[dict exists $open_spare_pins $iterm]} {
        lappend used_open_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend used_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $used_open_pins] > 0} {
    puts "access: open pins of the used spares shut in: [listed $used_open_pins]"
  }
  judge [expr {$probed && [llength $used_pins] == 0}] \
    "every connected pin of the [dict size $used] used spares has an access point under the held wiring ([llength $used_pins] shut in[expr {[llength $used_pins] ? ": [listed $used_pins]" : ""}])"
}

# Count the cells by type
array set type_count {}
foreach cluster $clusters {
  foreach inst $members($cluster) {
    incr type_count([[$inst getMaster] getName])
  }
}
foreach master [lsort [array names type_count]] {
  if {[lsearch -exact $spare_masters $master] < 0} {
    puts [format "type %-18s %5d" $master $type_count($master)]
    continue
  }
  puts [format "type %-18s %5d, %5d left, %5d reachable" $master $type_count($master) \
    [expr {[dict exists $type_left $master] ? [dict get $type_left $master] : 0}] \
    [expr {[dict exists $type_reachable $master] ? [dict get $type_reachable $master] : 0}]]
}

# Give what the patch leaves in each cluster
if {$patch_file ne ""} {
  foreach cluster $clusters {
    set short {}
    foreach {master count} $spare_cluster_cells {
      set left [expr {[dict exists $type_left "$cluster $master"] ? [dict get $type_left "$cluster $master"] : 0}]
      if {$left != $count} {
        lappend short "$master $left of $count"
      }
    }
    set left [expr {[llength $spares_of($cluster)] - $used_in($cluster)}]
    puts "remaining $cluster: $left of [llength $spares_of($cluster)] spares[expr {[llength $short] ? " ([join $short {, }])" : ""}]"
  }
}

# Order the clusters by distance from each register and logic cell
# Registers are the scan flops outside the set. Logic is every other cell
# but fill, ties, diodes, clock gates and the clock tree's buffers.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc cluster_order {inst} {
  set point [centre_of $inst]
  set order [lsort -real -index 0 [lmap {cluster centre} $::centres {list [manhattan $point $centre] $cluster}]]
  list [$inst getName] [concat {*}$order]
}
set registers {}
set logic {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "${spare_prefix}*" [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $scan_flop_sizes $master]} {
    lappend registers {*}[cluster_order $inst]
  } elseif {[lsearch -exact $fill_cells $master] < 0 && $master ne $antenna_diode && ![string match sg13g2_tie* $master]
            && ![string match sg13g2_*lgcp* $master] && ![drives_clock $inst]} {
    lappend logic {*}[cluster_order $inst]
  }
}

# Take the worst distance from the cells to the nearest serving cluster
proc worst_distance {cells serving} {
  set worst 0.0
  set worst_name ""
  foreach {name order} $cells {
    set distance Inf
    foreach {candidate cluster} $order {
      if {[lsearch -exact $serving $cluster] >= 0} {
        set distance $candidate
        break
      }
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name $name
    }
  }
  list $worst $worst_name
}

# Hold each spare type to the distance bound
# Flops and clock gates serve registers, the gates serve logic. A cluster
# serves a type while the patch leaves one of it, and the reach to a
# reachable one is given beside it.
foreach master $spare_masters {
  if {[string match $scan_flop_sizes $master] || [string match sg13g2_*lgcp* $master]} {
    set cells $registers
    set kind registers
    set one register
  } else {
    set cells $logic
    set kind "logic cells"
    set one "logic cell"
  }
  set serving {}
  set lacking {}
  set reaching {}
  foreach cluster $clusters {
    if {[dict exists $type_left "$cluster $master"]} {
      lappend serving $cluster
    } else {
      lappend lacking $cluster
    }
    if {[dict exists $type_reachable "$cluster $master"]} {
      lappend reaching $cluster
    }
  }
  lassign [worst_distance $cells $serving] worst worst_name
  judge [expr {[llength $cells] > 0 && $worst <= $spare_distance_bound}] \
    [format "%d %s within %.1f um of a cluster holding %s (worst %.1f um, %s%s)" \
      [expr {[llength $cells] / 2}] $kind $spare_distance_bound $master $worst $worst_name \
      [expr {[llength $lacking] ? "; none left in [join $lacking {, }]" : ""}]]
  lassign [worst_distance $cells $reaching] worst worst_name
  puts [format "access %s: every %s within %.1f um of a cluster with one reachable (%s)" $master $one $worst $worst_name]
}
finish
