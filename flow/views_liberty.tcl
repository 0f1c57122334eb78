# Timing view of one mode and corner

source flow/settings.tcl
source flow/common.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni $corner_names} {
  stop_flow "VIEW_CORNER must be one of $corner_names"
}
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ni {func shift}} {
  stop_flow "VIEW_MODE must be func or shift"
}
set spef $views_dir/piave_sync_$corner.spef
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$views_dir/work/${mode}_undriven.sdc"}]
foreach file [list $layout_dir/final.odb $spef $sdc] {
  if {![file exists $file]} {
    stop_flow "$file not found"
  }
}
set_thread_count $thread_count
read_db $layout_dir/final.odb

# Load this corner alone
# With the three corners loaded together, the fast view took the slow
# corner's minimum periods (8.58 ns for clk against 3.69 ns alone).
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}

# Read the constraints without input drivers
# A driver on the clock port must not be counted into the arcs of the view,
# so the SDC is a copy of the functional one without set_driving_cell.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "views: %s %s without input drivers, setup %.3f ns, hold %.3f ns" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the view
set lib $views_dir/piave_sync_${mode}_$corner.lib
write_timing_model -library_name piave_sync_${mode}_$corner $lib
puts "views: wrote $lib"
