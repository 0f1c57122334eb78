# Hand-off constraints of one mode

source flow/settings.tcl
source flow/common.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set mode_sdc [dict create func $sdc_func shift $sdc_shift]
if {![dict exists $mode_sdc $mode]} {
  stop_flow "VIEW_MODE must be one of [dict keys $mode_sdc]"
}
if {![file exists $layout_dir/final.odb]} {
  stop_flow "$layout_dir/final.odb not found"
}
set_thread_count $thread_count
read_db $layout_dir/final.odb
file mkdir $views_dir

# Write the constraints
# They are read as before the clock tree, so every port budget counts from
# the clock's own edge and names no register inside the block. The Liberty
# views carry the block's clock latency.
read_kit_timing
read_constraints [dict get $mode_sdc $mode]
write_sdc $views_dir/piave_sync_$mode.sdc
puts "views: wrote $views_dir/piave_sync_$mode.sdc"
