# Antenna repair

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
open_tree_stage 12_detail_route
set_thread_count $route_thread_count

# Find the nets that break the antenna rules
set violations [check_antennas -report_file $layout_dir/13_antennas_before.rpt]
puts "antenna violations after detailed routing: $violations"

# Repair them with bridges or diodes, and route the changes
if {$violations} {
  repair_antennas $antenna_diode
  global_connect
  detailed_placement
  check_placement
  detailed_route -output_drc $layout_dir/13_antennas_drc.rpt -verbose 1
  set violations [check_antennas -report_file $layout_dir/13_antennas_after.rpt]
  puts "antenna violations after repair: $violations"
}
if {$violations} {
  stop_flow "$violations antenna violations left"
}
puts "check: no antenna violation"

# Count what the router left
set drc [count_drc $layout_dir/13_antennas_check.rpt]
puts "router violations: $drc"

# Free the open spare pins, now that routing is done
if {$spare_design} {
  source flow/spare_set.tcl
  source flow/spare_access.tcl
  release_spare_outputs
}

save_stage 13_antennas
