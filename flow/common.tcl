# Layout procedures

proc stop_flow {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_kit_timing {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Warnings about names that match nothing are promoted to errors
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    stop_flow "constraints $sdc not found"
  }
  with_output_to_variable text { read_sdc $sdc }
  puts -nonewline $text
  set unmatched [regexp -all -line {not found|does nothing|matches nothing} $text]
  if {$unmatched} {
    stop_flow "$unmatched warnings of names in $sdc that match nothing"
  }
}

proc apply_timing_settings {} {
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc open_stage {name} {
  set_thread_count $::thread_count
  read_db $::layout_dir/$name.odb
  read_kit_timing
  read_constraints $::sdc_func
  apply_timing_settings
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

proc save_stage {name {netlist 0}} {
  file mkdir $::layout_dir
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  if {$netlist} {
    write_verilog $::layout_dir/$name.v
  }
  puts "saved $::layout_dir/$name.odb"
}

# Spare flops hold their clock pin at a tie cell and are marked dont_touch,
# so they are the only unclocked registers allowed.
proc check_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  puts -nonewline $text
  set faults 0
  set spares 0
  set listing ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are (\d+) unclocked register} $line -> count]} {
      set listing unclocked
      incr faults $count
    } elseif {[regexp {^Warning} $line]} {
      set listing other
      incr faults
    } elseif {$listing eq "unclocked" && [regexp {^\s+(\S+)/\w+$} $line -> name]} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        incr spares
        incr faults -1
      }
    }
  }
  if {$faults} {
    stop_flow "unconstrained endpoints or unclocked registers"
  }
  puts "check: every endpoint constrained, $spares spare flop clock pins tied off"
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# The SRAM macro inside a wrapper instance
proc sram_instance {wrapper} {
  set found {}
  foreach inst [macro_instances] {
    if {[string first "$wrapper." [$inst getName]] == 0 || [string first "$wrapper/" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop_flow "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [macro_instances]
  set expected [expr {[llength $::srams] / 3}]
  if {[llength $macros] != $expected} {
    stop_flow "expected $expected macros, found [llength $macros]"
  }
  set boxes {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stop_flow "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop_flow "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stop_flow "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stop_flow "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "check: [llength $macros] macros fixed, in the core, on grid, apart"
}

proc check_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        stop_flow "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr count
    }
  }
  puts "check: $count supply pins connected"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The south pins keep their order with clk at center_x, inside the west half
proc place_south_pins {center_x low_x high_x} {
  set clock_index [lsearch -exact $::south_pins clk]
  set count [llength $::south_pins]
  set low_center [expr {$low_x + $clock_index * $::south_pin_pitch}]
  set high_center [expr {$high_x - ($count - 1 - $clock_index) * $::south_pin_pitch}]
  set center_x [expr {min(max($center_x, $low_center), $high_center)}]
  set index 0
  foreach name $::south_pins {
    set x [expr {$center_x + ($index - $clock_index) * $::south_pin_pitch}]
    set x [expr {round($x / 0.48) * 0.48}]
    # Rounding may not carry a pin past the ends
    if {$x > $high_x} {
      set x [expr {$x - 0.48}]
    } elseif {$x < $low_x} {
      set x [expr {$x + 0.48}]
    }
    place_pin -pin_name $name -layer $::vertical_pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
  return $center_x
}

# The west half ends at the halo of the west SRAM column
proc west_half_end {} {
  set block [ord::get_db_block]
  set end [[$block getCoreArea] xMax]
  foreach inst [macro_instances] {
    set end [expr {min($end, [[$inst getBBox] xMin])}]
  }
  return [expr {[$block dbuToMicrons $end] - $::macro_halo}]
}

# The core's width in outline steps that the target utilization wants for
# these areas, the steps set, and the cell areas for which the set step count
# is the nearest (a 4:3 core grows by aspect_width steps of outline_step
# sites across and aspect_height steps of rows up)
proc outline_steps {cell_area macro_area site_width row_height} {
  lassign $::outline_step sites rows
  lassign $::core_area x1 y1 x2 y2
  set step_x [expr {$sites * $site_width}]
  set step_y [expr {$rows * $row_height}]
  set steps [expr {round(($x2 - $x1) / $step_x)}]
  set wanted_area [expr {($cell_area + $macro_area) / $::target_utilization}]
  set wanted [expr {sqrt($wanted_area / ($step_x * $step_x * $::aspect_height / double($::aspect_width)))}]
  set low [expr {$::target_utilization * pow($steps - 0.5, 2) * $step_x * $step_x * $::aspect_height / double($::aspect_width) - $macro_area}]
  set high [expr {$::target_utilization * pow($steps + 0.5, 2) * $step_x * $step_x * $::aspect_height / double($::aspect_width) - $macro_area}]
  return [list $wanted $steps $low $high]
}

# Move the west pins up or down as one, keeping their order and spacing, so
# that their middle lies level with the centroid of the named units'
# registers, as far as the core edge allows. Returns the centroid and the
# pins' new middle, in um.
proc center_west_pins {units} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach unit $units {
      if {[string first "$unit." [$inst getName]] == 0} {
        set box [$inst getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    stop_flow "no registers of $units to centre the west pins on"
  }
  set target [expr {$sum / $count}]
  set pins {}
  set low Inf
  set high -Inf
  foreach name [port_names $::west_pins] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins $name $y
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  # Keep the shift on the Metal3 track pitch and the pins 20 um inside the core
  set pitch [$block micronsToDbu 0.42]
  set core [$block getCoreArea]
  set margin [$block micronsToDbu 20]
  set shift [expr {round(($target - ($low + $high) / 2.0) / $pitch) * $pitch}]
  set shift [expr {min($shift, [$core yMax] - $margin - $high)}]
  set shift [expr {max($shift, [$core yMin] + $margin - $low)}]
  set shift [expr {int($shift / $pitch) * $pitch}]
  foreach {name y} $pins {
    place_pin -pin_name $name -layer $::horizontal_pin_layer \
      -location [list 0 [$block dbuToMicrons [expr {$y + $shift}]]] -force_to_die_boundary
  }
  set middle [$block dbuToMicrons [expr {round(($low + $high) / 2.0 + $shift)}]]
  puts [format "west pins centred at %.2f um, registers of %s at %.2f um" $middle [join $units] \
    [$block dbuToMicrons [expr {round($target)}]]]
  return [list [$block dbuToMicrons [expr {round($target)}]] $middle]
}

# Read a pin list as name, layer and rectangle in um, checking each row
proc read_pin_list {path} {
  if {![file exists $path]} {
    stop_flow "pin list $path not found"
  }
  set stream [open $path]
  set rows {}
  set header 0
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {!$header} {
      set header 1
      continue
    }
    if {[llength $fields] != 7} {
      close $stream
      stop_flow "pin list $path: cannot read the row '$line'"
    }
    lassign $fields name direction layer x1 y1 x2 y2
    foreach value [list $x1 $y1 $x2 $y2] {
      if {![string is double -strict $value]} {
        close $stream
        stop_flow "pin list $path: cannot read the row '$line'"
      }
    }
    lappend rows $name $layer $x1 $y1 $x2 $y2
  }
  close $stream
  if {![llength $rows]} {
    stop_flow "pin list $path holds no pins"
  }
  return $rows
}
