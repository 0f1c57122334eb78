# Floorplan

source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_kit_timing
if {![file exists $netlist]} {
  stop_flow "netlist $netlist not found"
}
read_verilog $netlist
link_design $top

# Check the constraints
read_constraints $sdc_func
apply_timing_settings
check_endpoints

# Add up the cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the frozen outline against the cell grid
set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [$block dbuToMicrons [$row_site getWidth]]
set row_height [$block dbuToMicrons [$row_site getHeight]]
lassign $die_area die_x1 die_y1 die_x2 die_y2
lassign $core_area core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
foreach {name value step} [list "core width" $core_width $site_width "core height" $core_height $row_height \
                             "core x" $core_x1 $site_width "core y" $core_y1 $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    stop_flow "$name $value um is not a whole number of $step um steps"
  }
}

# Report the starting utilization on the frozen core
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $core_width $core_height $core_x1 $core_y1]
puts [format "starting utilization %.2f%% (target %.0f%%, allowed %.0f to %.0f%%)" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}] [expr {100 * ($target_utilization - $utilization_tolerance)}] \
  [expr {100 * ($target_utilization + $utilization_tolerance)}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance + 1e-9} {
  stop_flow [format "starting utilization %.2f%% strays from the frozen outline's %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Where the outline follows the netlist, it must be the nearest whole step
# to the target utilization
if {$outline_rule eq "nearest_step"} {
  lassign [outline_steps $cell_area $macro_area $site_width $row_height] wanted steps low high
  puts [format "outline: %.2f steps wanted at %.0f%%, %d set; the set core is nearest for %.0f to %.0f um2 of cells" \
    $wanted [expr {100 * $target_utilization}] $steps $low $high]
  if {round($wanted) != $steps} {
    stop_flow [format "the netlist wants %d steps, the settings set %d" [expr {round($wanted)}] $steps]
  }
}

# Make the die, core and rows
initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# Make the tracks
# Metal1 to Metal5 get 0.48 um across and 0.42 um up, the cells' own pin grid,
# because the layer pitches in the technology LEF miss it and slow routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

save_stage 1_floorplan
