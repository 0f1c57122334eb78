# Downsizing on the routed layout

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
open_tree_stage 14_fill
set_thread_count $route_thread_count
set block [ord::get_db_block]

# Registers of each pipeline stage
proc stage_registers {expressions} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match $::scan_flop_sizes [[$inst getMaster] getName]]} {
      continue
    }
    foreach expression $expressions {
      if {[regexp $expression [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Worst arrival and slack into each stage at the slow corner
proc stage_report {label} {
  set arrivals {}
  foreach {name expressions} $::pipeline_stages {
    set pins [get_pins [lmap inst [stage_registers $expressions] { string cat [$inst getName] /D }]]
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner slow] 0]
    if {$path eq ""} {
      stop_flow "$name: no timed path into its registers"
    }
    set arrival [get_property $path arrival]
    lappend arrivals $name $arrival
    puts [format "%s %s: arrival %.3f ns, slack %.3f ns" $name $label $arrival [get_property $path slack]]
  }
  set slowest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set fastest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "stage balance %s: %.3f ns between the slowest and the fastest stage, limit %.1f ns" \
    $label [expr {$slowest - $fastest}] $::balance_limit]
  return [list $slowest $fastest]
}

# Cells by master, for the count of each pass
proc cell_sizes {} {
  set sizes [dict create]
  foreach inst [$::block getInsts] {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
  return $sizes
}
proc count_changes {before} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  return $changed
}

# Time the extracted layout
extract_routed_parasitics $layout_dir/15_downsize_before.spef
puts "before:"
report_corner_slacks
set start_slack [sta::worst_slack -max -corner slow]
lassign [stage_report before] slowest fastest

# Find the cells in the cones of the pipeline registers
set pipeline_pins {}
foreach {name expressions} $pipeline_stages {
  foreach inst [stage_registers $expressions] {
    lappend pipeline_pins [$inst getName]/D
  }
}
set pipeline_cells {}
foreach cell [get_fanin -to [get_pins $pipeline_pins] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isFixed] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
    lappend pipeline_cells $inst
  }
}
puts "pipeline cones: [llength $pipeline_cells] cells"

# Open an incremental route without the fill
remove_fillers
global_route -start_incremental

# Pass 1: every cone outside the pipeline
foreach inst $pipeline_cells {
  $inst setDoNotTouch 1
}
set before [cell_sizes]
repair_timing -recover_power 100 -setup_margin $downsize_floor
foreach inst $pipeline_cells {
  $inst setDoNotTouch 0
}
puts "pass 1: downsized [count_changes $before] cells outside the pipeline"
report_corner_slacks
lassign [stage_report "after pass 1"] slowest fastest

# Pass 2: the pipeline, slowing its slowest stage only as far as the balance allows
set headroom [expr {$fastest + $balance_limit - $balance_guard - $slowest}]
set pipeline_slack [sta::worst_slack -max -corner slow]
set margin [expr {max($downsize_floor, $pipeline_slack - $headroom)}]
puts [format "pass 2: %.3f ns of balance headroom, setup margin %.3f ns" $headroom $margin]
set pipeline_names [lsort [lmap inst $pipeline_cells { $inst getName }]]
set others {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact -sorted $pipeline_names [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    lappend others $inst
  }
}
set before [cell_sizes]
repair_timing -recover_power 100 -setup_margin $margin
foreach inst $others {
  $inst setDoNotTouch 0
}
puts "pass 2: downsized [count_changes $before] cells in the pipeline"
report_corner_slacks
lassign [stage_report "after pass 2"] slowest fastest
if {$slowest - $fastest > $balance_limit - $balance_guard} {
  stop_flow [format "pass 2 left %.3f ns between the stages, over %.1f ns less the guard" \
    [expr {$slowest - $fastest}] $balance_limit]
}

# Repair slew and hold, which smaller cells can break
set hold_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]]
tighten_sram_hold
repair_design
repair_timing -hold -hold_margin $hold_margin
set hold_after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]]
puts "hold buffers: $hold_before before, $hold_after after"
detailed_placement
check_placement

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $layout_dir/15_downsize_drc.rpt -verbose 1
set antennas [check_antennas -report_file $layout_dir/15_downsize_antennas.rpt]
if {$antennas} {
  repair_antennas $antenna_diode
  global_connect
  detailed_placement
  detailed_route -output_drc $layout_dir/15_downsize_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $layout_dir/15_downsize_antennas.rpt]
}
puts "antenna violations: $antennas"

# Fill again and check
filler_placement $fill_cells
global_connect
check_placement
check_supplies
set drc [count_drc $layout_dir/15_downsize_check.rpt]
puts "router violations: $drc"
if {$drc || $antennas} {
  stop_flow "downsizing left $drc router and $antennas antenna violations"
}

# Time the routed result
extract_routed_parasitics $layout_dir/15_downsize_after.spef
puts "after:"
report_corner_slacks
lassign [stage_report after] slowest fastest
puts [format "downsized: slow setup slack %.3f ns before, %.3f ns after" $start_slack [sta::worst_slack -max -corner slow]]

save_stage 15_downsize 1
