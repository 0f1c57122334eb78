# Late clock trunk

source flow/settings.tcl
source flow/common.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Find the root buffer on the clk port
set clock_net [[$block findBTerm clk] getNet]
set loads [$clock_net getITerms]
if {[llength $loads] != 1} {
  stop_flow "clk drives [llength $loads] pins, expected the root buffer alone"
}
set root_pin [lindex $loads 0]
set root [$root_pin getInst]

# Put a delay cell between the port and the root buffer
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay [odb::dbInst_create $block $master late_trunk_delay]
set delayed_net [odb::dbNet_create $block late_trunk_net]
$delayed_net setSigType CLOCK
$root_pin disconnect
[$delay findITerm A] connect $clock_net
[$delay findITerm X] connect $delayed_net
$root_pin connect $delayed_net
lassign [$root getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
detailed_placement
puts "delayed the clk trunk ahead of [$root getName] by one delay cell"
write_db $::env(EDITED_DB)
