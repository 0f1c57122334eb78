# Register cloning

source flow/settings.tcl
source flow/common.tcl
open_stage [expr {$spare_design ? "8_spare_cells" : "8_detail_place"}]
estimate_parasitics -placement
set block [ord::get_db_block]
puts "placed: worst setup slack [format %.3f [sta::worst_slack -max]] ns"

# Count the logic pins behind a load, through buffers
proc leaf_loads {iterm} {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 1
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr count [leaf_loads $load]
    }
  }
  return $count
}

proc total_weight {items} {
  tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 3 }]
}

# Hang the loads of the buffers under a net on the net itself, and drop the buffers
proc flatten_buffers {net} {
  set buffers {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      lappend buffers [$load getInst]
    }
  }
  foreach buffer $buffers {
    set buffer_net [[$buffer getFirstOutput] getNet]
    if {$buffer_net ne "NULL"} {
      if {[$buffer_net getBTermCount]} {
        stop_flow "buffer [$buffer getName] drives a port"
      }
      flatten_buffers $buffer_net
      foreach load [$buffer_net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
    }
    odb::dbInst_destroy $buffer
    if {$buffer_net ne "NULL"} {
      odb::dbNet_destroy $buffer_net
    }
  }
}

# Cut a set of loads into parts along its longer side, at the weighted median
proc split_loads {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set low_parts [expr {$parts / 2}]
  set target [expr {double([total_weight $items]) * $low_parts / $parts}]
  set sum 0
  set cut 0
  while {$cut < [llength $sorted] - 1 && $sum + [lindex $sorted $cut 3] <= $target} {
    incr sum [lindex $sorted $cut 3]
    incr cut
  }
  set cut [expr {max($cut, 1)}]
  concat [split_loads [lrange $sorted 0 $cut-1] $low_parts] \
    [split_loads [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

# Loads on the register's outputs, as {iterm x y weight pin}
proc register_loads {inst} {
  set loads {}
  foreach pin {Q Q_N} {
    set output [$inst findITerm $pin]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[$load getInst] getLocation] x y
      }
      lappend loads [list $load $x $y [leaf_loads $load] $pin]
    }
  }
  return $loads
}

# Registers that may be cloned, copies included, the last pipeline stage first
proc clone_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach expression $::clone_registers {
      if {[regexp $expression [$inst getName]]} {
        set stage [expr {[regexp {\.(mu|strobe)([0-9])} [$inst getName] -> kind digit] ? $digit : 1}]
        lappend found [list $inst $stage [$inst getName]]
        break
      }
    }
  }
  if {![llength $found]} {
    stop_flow "no register matches $::clone_registers"
  }
  lmap item [lsort -integer -decreasing -index 1 [lsort -dictionary -index 2 $found]] { lindex $item 0 }
}
puts "[llength [clone_candidates]] fractional-delay and strobe registers"

# Split each register whose loads exceed the limit into copies near its loads
# A copy takes the same data and scan inputs as its original, so it adds loads
# to the stage before it, and the registers are counted again until none is over.
set copy_count 0
for {set pass 1} {$pass <= 4} {incr pass} {
  puts [format "pass %d\n%-44s %6s %8s %7s" $pass register loads slack copies]
  set split_count 0
  foreach inst [clone_candidates] {
    set name [$inst getName]
    set loads [register_loads $inst]
    set weight [total_weight $loads]
    set path [lindex [find_timing_paths -from [get_pins $name/CLK] -path_delay max -group_path_count 1] 0]
    set slack -
    if {$path ne ""} {
      set slack [format %.3f [get_property $path slack]]
    }
    if {$weight <= $clone_load_limit} {
      if {$pass == 1} {
        puts [format "%-44s %6d %8s %7d" $name $weight $slack 0]
      }
      continue
    }
    incr split_count

    # Take out the buffers that repair put on its outputs
    # Repair buffers the copies again after the tree is built.
    foreach pin {Q Q_N} {
      set output [$inst findITerm $pin]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        flatten_buffers [$output getNet]
      }
    }
    set loads [register_loads $inst]

    # Cut the loads into parts of at most the limit each
    set parts [expr {($weight + $clone_load_limit - 1) / $clone_load_limit}]
    while {1} {
      set groups [split_loads $loads $parts]
      if {[tcl::mathfunc::max {*}[lmap group $groups { total_weight $group }]] <= $clone_load_limit} {
        break
      }
      if {$parts >= [llength $loads]} {
        stop_flow "$name has a single load above $clone_load_limit pins"
      }
      incr parts
    }

    # The original keeps the part nearest to it
    lassign [$inst getLocation] origin_x origin_y
    set centers {}
    set nearest 0
    set nearest_distance inf
    set index 0
    foreach group $groups {
      set center_x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      set distance [expr {abs($center_x - $origin_x) + abs($center_y - $origin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      lappend centers [list $center_x $center_y]
      incr index
    }

    # Give each other part a copy on the same inputs, at the part's center
    set copy_index 0
    set index 0
    foreach group $groups center $centers {
      if {[incr index] - 1 == $nearest} {
        continue
      }
      incr copy_index
      set number 1
      while {[$block findInst $name$clone_suffix$number] ne "NULL"} {
        incr number
      }
      set copy [odb::dbInst_create $block [$inst getMaster] $name$clone_suffix$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      foreach item $group {
        lassign $item load x y load_weight pin
        set copy_output [$copy findITerm $pin]
        if {[$copy_output getNet] eq "NULL"} {
          set old_net [[$inst findITerm $pin] getNet]
          $copy_output connect [odb::dbNet_create $block [$old_net getName]$clone_suffix$number]
        }
        set net [$copy_output getNet]
        $load disconnect
        $load connect $net
      }
      lassign $center x y
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $copy
      }
      incr copy_count
    }
    puts [format "%-44s %6d %8s %7d" $name $weight $slack $copy_index]
  }
  if {!$split_count} {
    break
  }
}
puts "$copy_count copies made"

# Legalize the copies
detailed_placement
check_placement

# Check the loads on every register and copy
foreach inst [clone_candidates] {
  set weight [total_weight [register_loads $inst]]
  if {$weight > $clone_load_limit} {
    stop_flow "[$inst getName] drives $weight loads"
  }
}
puts "check: every fractional-delay and strobe register drives at most $clone_load_limit loads"

# Check and report
estimate_parasitics -placement
check_endpoints
report_worst_slack -max -digits 3
report_tns -max -digits 3

save_stage 9_clone 1
