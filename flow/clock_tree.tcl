# Clock tree and post-tree repair

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
set_thread_count $thread_count
read_db $layout_dir/9_clone.odb
read_corner_timing
read_constraints $sdc_func
apply_timing_settings
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# Find the centroid of the clk sinks, registers and SRAMs without the clock gates
set sum_x 0.0
set sum_y 0.0
set sinks 0
set clock_sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  lappend clock_sinks $pin
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
}
set centroid_x [expr {round($sum_x / $sinks)}]
set centroid_y [expr {round($sum_y / $sinks)}]
puts [format "%d clk sinks, centroid at %.2f %.2f um" $sinks \
  [$block dbuToMicrons $centroid_x] [$block dbuToMicrons $centroid_y]]

# Take the SRAM clock pins off clk, where they are to be advanced
set advanced_srams {}
if {$sram_clock_advance > 0} {
  foreach inst [macro_instances] {
    set clock_iterm [$inst findITerm A_CLK]
    lappend advanced_srams $inst
    $clock_iterm disconnect
  }
  puts "[llength $advanced_srams] SRAM clock pins taken off clk for the tree"
}

# Hold the spare cells in place while the tree is built, where the settings ask
if {$spare_design} {
  source flow/spare_set.tcl
  set spare_cells {}
  foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
      lappend spare_cells $inst
    }
  }
  if {$spare_hold_for_tree} {
    foreach inst $spare_cells {
      $inst setPlacementStatus FIRM
    }
  }
}

# Build the trees
estimate_parasitics -placement
set tree_options $clock_tree_options
if {$clock_sink_buffer ne ""} {
  lappend tree_options -sink_clustering_buffer $clock_sink_buffer
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# Mark the spare clock gates dont_touch now that each has its leaf
if {$spare_design} {
  foreach inst $spare_cells {
    $inst setDoNotTouch 1
    if {$spare_hold_for_tree} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Clock each SRAM from the ungated clk tree, ahead of its read registers
# The read data go straight into registers, so the read path can only gain
# time from an earlier SRAM clock. Each SRAM gets one or two buffers of its
# own beside its clock pin, fed from a tree net before any clock gate, since
# the SRAM must see every edge.
proc rising_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  stop_flow "[$inst getName] has no input pin"
}

proc ungated_tree_nets {} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

if {[llength $advanced_srams]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sram_buffers {}
  foreach inst $advanced_srams {
    set name [$inst getName]
    set read_clock_pins {}
    foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      set register [sta::sta_to_db_inst [$pin instance]]
      if {![[$register getMaster] isSequential]} {
        continue
      }
      foreach iterm [$register getITerms] {
        if {[$iterm isClocked]} {
          lappend read_clock_pins [get_pins [$register getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {![llength $read_clock_pins]} {
      stop_flow "no clocked read registers behind $name"
    }
    set sum 0.0
    foreach pin $read_clock_pins {
      set sum [expr {$sum + [rising_arrival $pin slow]}]
    }
    set read_arrival [expr {$sum / [llength $read_clock_pins]}]
    # Aim the tree net's driver at the advance and about a buffer's delay more
    set target [expr {$read_arrival - $sram_clock_advance - 0.15}]

    # Put the SRAM's own clock buffer just outside the halo of its pin edge
    set clock_iterm [$inst findITerm A_CLK]
    set pin_box [$clock_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sram_box [$inst getBBox]
    set offset [$block micronsToDbu [expr {$macro_halo + 2.0}]]
    if {$pin_y > ([$sram_box yMin] + [$sram_box yMax]) / 2} {
      set buffer_y [expr {[$sram_box yMax] + $offset}]
    } else {
      set buffer_y [expr {[$sram_box yMin] - $offset}]
    }
    set buffer_location [list [$block dbuToMicrons $pin_x] [$block dbuToMicrons $buffer_y]]
    set root_net [[$block findBTerm clk] getNet]
    $clock_iterm connect $root_net
    set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers end] -load_pins [get_pins $name/A_CLK] \
      -location $buffer_location -buffer_name clkbuf_sram -net_name clknet_sram]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set buffer_input [input_iterm $buffer_inst]

    # Put a second buffer ahead of it, for where one leaves the SRAM too late
    set stage_buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers end] \
      -load_pins [get_pins [$buffer_inst getName]/[[$buffer_input getMTerm] getName]] \
      -location $buffer_location -buffer_name clkbuf_sram -net_name clknet_sram]
    set stage_inst [$block findInst [get_full_name $stage_buffer]]
    set stage_input [input_iterm $stage_inst]
    set stage_net [$buffer_input getNet]
    $stage_input disconnect
    $buffer_input disconnect

    # Rank the free tree nets near the buffer by their driver's arrival
    set candidates {}
    foreach net [ungated_tree_nets] {
      if {$net eq $root_net} {
        continue
      }
      set driver {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads >= $clock_fanout_limit || [[$driver getInst] getName] in $sram_buffers} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [$block dbuToMicrons [expr {abs($driver_x - $pin_x) + abs($driver_y - $buffer_y)}]]
      if {$distance > $sram_clock_reach} {
        continue
      }
      set arrival [rising_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
      if {$arrival ne ""} {
        lappend candidates [list $arrival $net $distance [expr {abs($arrival - $target)}]]
      }
    }
    set candidates [lrange [lsort -real -index 3 $candidates] 0 11]
    if {![llength $candidates]} {
      stop_flow "no free clk tree net within $sram_clock_reach um of $name/A_CLK"
    }

    # Try each net through one or two buffers of each size, and keep the one
    # whose read paths gain most at the slow corner with the advance in its
    # band. The SRAM's branch leaves the registers' high in the tree, so
    # derating on both takes back part of the advance that the mean arrivals
    # show.
    lassign $sram_clock_advance_band low high
    set read_pins [get_pins $name/A_DOUT*]
    set best {}
    foreach candidate $candidates {
      lassign $candidate arrival net distance
      foreach stages {1 2} {
        if {$stages == 1} {
          $buffer_input connect $net
        } else {
          $buffer_input connect $stage_net
          $stage_input connect $net
        }
        foreach size $sram_clock_buffers {
          $buffer_inst swapMaster [[ord::get_db] findMaster $size]
          $stage_inst swapMaster [[ord::get_db] findMaster $size]
          estimate_parasitics -placement
          set sram_arrival [rising_arrival [get_pins $name/A_CLK] slow]
          if {$sram_arrival eq ""} {
            stop_flow "no clk arrival at $name/A_CLK through [$net getName]"
          }
          set advance [expr {$read_arrival - $sram_arrival}]
          set read_path [lindex [find_timing_paths -from $read_pins -path_delay max -scene slow -group_path_count 1] 0]
          set read_slack [get_property $read_path slack]
          puts [format "  %s through %d %s: driver at %.3f ns, %.0f um away, advance %.3f ns, read slack %.3f ns" \
            [$net getName] $stages $size $arrival $distance $advance $read_slack]
          if {$advance >= $low && $advance <= $high
              && (![llength $best] || $read_slack > [lindex $best 6])} {
            set best [list $advance $net $arrival $distance $stages $size $read_slack]
          }
        }
        $buffer_input disconnect
        $stage_input disconnect
      }
    }
    if {![llength $best]} {
      stop_flow "none of [llength $candidates] clk tree nets gives $name a clock advance of $low to $high ns"
    }

    # Wire the best, and remove the second buffer where one serves
    lassign $best advance net arrival distance stages size read_slack
    $buffer_inst swapMaster [[ord::get_db] findMaster $size]
    lappend sram_buffers [$buffer_inst getName]
    if {$stages == 1} {
      $buffer_input connect $net
      odb::dbInst_destroy $stage_inst
      odb::dbNet_destroy $stage_net
    } else {
      $stage_inst swapMaster [[ord::get_db] findMaster $size]
      $buffer_input connect $stage_net
      $stage_input connect $net
      lappend sram_buffers [$stage_inst getName]
    }
    puts [format "%s clock through %d %s on %s (driver at %.3f ns, %.0f um away): %.3f ns ahead of %d read registers, read slack %.3f ns" \
      $name $stages $size [$net getName] $arrival $distance $advance [llength $read_clock_pins] $read_slack]
    set sram_read_registers($name) $read_clock_pins
  }
}

# Move the root buffer to the centroid, where the trunk from the south pin ends
set clock_net [[$block findBTerm clk] getNet]
set roots {}
foreach iterm [$clock_net getITerms] {
  lappend roots [$iterm getInst]
}
if {[llength $roots] != 1} {
  stop_flow "clk drives [llength $roots] cells, expected one root buffer"
}
set root [lindex $roots 0]
set root_master [$root getMaster]
$root setLocation [expr {$centroid_x - [$root_master getWidth] / 2}] [expr {$centroid_y - [$root_master getHeight] / 2}]
$root setPlacementStatus PLACED
detailed_placement
lassign [$root getLocation] root_x root_y
puts [format "root %s (%s) at %.2f %.2f um" [$root getName] [$root_master getName] \
  [$block dbuToMicrons $root_x] [$block dbuToMicrons $root_y]]

# Check the fanout of every tree net against the library's limit
proc tree_fanout {net} {
  set fanout 0
  set largest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|inv_|.*lgcp_)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set largest [expr {max($largest, [tree_fanout [$output getNet]])}]
        }
      }
    }
  }
  expr {max($fanout, $largest)}
}
foreach clock {clk cfg_clk} {
  set fanout [tree_fanout [[$block findBTerm $clock] getNet]]
  puts "$clock tree: largest fanout $fanout"
  if {$fanout > $clock_fanout_limit} {
    stop_flow "$clock tree has a net with $fanout loads"
  }
}

# Average the midpoints of early and late clk arrival over the sinks
proc mean_arrival {corner} {
  set sum 0.0
  foreach pin $::clock_sinks {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      stop_flow "no rising clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $::clock_sinks]}
}

# Print each corner's mean, less the estimate's excess, against its band
proc report_mean_arrivals {} {
  set means {}
  foreach corner $::corner_names {
    lassign [dict get $::mean_arrival_bands $corner] low high
    set estimate [mean_arrival $corner]
    set mean [expr {$estimate - [dict get $::mean_arrival_estimate_excess $corner]}]
    dict set means $corner $mean
    puts [format "%-4s mean clk arrival %.3f ns (estimate %.3f ns), band %.2f to %.2f ns" \
      $corner $mean $estimate $low $high]
  }
  return $means
}

# Bring the mean clk arrival into its band at every corner
# Buffers go in the trunk just ahead of the root, where they delay every sink
# alike and leave the skew as built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [report_mean_arrivals]
set trunk_buffers 0
while {1} {
  set early_corners {}
  foreach corner $corner_names {
    lassign [dict get $mean_arrival_bands $corner] low high
    set mean [dict get $means $corner]
    if {$mean > $high} {
      stop_flow [format "%s mean clk arrival %.3f ns is above its band (%.2f to %.2f ns)" $corner $mean $low $high]
    }
    if {$mean < $low} {
      lappend early_corners $corner
    }
  }
  if {![llength $early_corners]} {
    break
  }
  if {$trunk_buffers == $trunk_buffer_limit} {
    stop_flow "$trunk_buffer_limit trunk buffers leave the mean clk arrival below its band at $early_corners"
  }

  # Add one trunk buffer beside the root and measure again
  lassign [$root getLocation] root_x root_y
  set location [list [$block dbuToMicrons [expr {$root_x + [$root_master getWidth]}]] [$block dbuToMicrons $root_y]]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [$root getName]/A] \
    -location $location -buffer_name clkbuf_trunk -net_name clknet_trunk]
  incr trunk_buffers
  puts "trunk buffer $trunk_buffers ([get_full_name $buffer]) for $early_corners"
  detailed_placement
  estimate_parasitics -placement
  set means [report_mean_arrivals]
}
puts "trunk buffers added: $trunk_buffers"

# Measure each SRAM clock's advance on its read registers
proc report_sram_advance {} {
  foreach name [lsort [array names ::sram_read_registers]] {
    foreach corner $::corner_names {
      set sum 0.0
      foreach pin $::sram_read_registers($name) {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
        set sum [expr {$sum + ($early + $late) / 2}]
      }
      set registers [expr {$sum / [llength $::sram_read_registers($name)]}]
      with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $name/A_CLK] }
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop_flow "no rising clk arrival at $name/A_CLK"
      }
      set advance [expr {$registers - ($early + $late) / 2}]
      puts [format "%-4s %s clock %.3f ns ahead of its read registers (%.3f ns)" $corner $name $advance $registers]
      if {$corner eq "slow"} {
        lassign $::sram_clock_advance_band low high
        if {$advance < $low || $advance > $high} {
          stop_flow [format "%s clock advance %.3f ns at the slow corner is outside %.2f to %.2f ns" $name $advance $low $high]
        }
      }
    }
  }
}
if {[llength $advanced_srams]} {
  estimate_parasitics -placement
  report_sram_advance
}

# Read the constraints again, so that port budgets count from the tree
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3
puts "built tree:"
report_corner_slacks

# Repair slew, setup and hold at every corner
tighten_sram_hold
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check and report
estimate_parasitics -placement
check_endpoints
check_macros
check_supplies
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$electrical} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  stop_flow "$electrical slew, capacitance or fanout violations"
}
puts "check: no slew, capacitance or fanout violation"
puts "repaired:"
report_corner_slacks
report_design_area

save_stage 10_clock_tree 1
