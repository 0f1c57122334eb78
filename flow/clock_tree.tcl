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

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Mark the spare clock gates dont_touch now that each has its leaf
if {$spare_design} {
  source flow/spare_set.tcl
  foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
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
