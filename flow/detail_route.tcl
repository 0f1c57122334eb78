# Detailed routing

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
open_tree_stage 11_global_route
set_thread_count $route_thread_count

# Keep wires off the open spare pins while routing
if {$spare_design} {
  source flow/spare_set.tcl
  source flow/spare_access.tcl
  block_spare_outputs
}

# Route on the global routes' guides
detailed_route -output_drc $layout_dir/12_detail_route_drc.rpt -verbose 1

# Count what the router left
set violations [count_drc $layout_dir/12_detail_route_check.rpt]
puts "router violations: $violations"

save_stage 12_detail_route
