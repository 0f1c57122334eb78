# SRAM clock on its read registers' leaf

source flow/settings.tcl
source flow/common.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Find u_seg_ram1's macro and one of its read registers
set sram [sram_instance u_seg_ram1]
set register {}
foreach inst [$block getInsts] {
  if {[regexp {^u_seg_sync\.g_phase\\?\[1\\?\]\.read_word\\?\[0\\?\]} [$inst getName]]} {
    set register $inst
  }
}
if {$register eq ""} {
  stop_flow "no register u_seg_sync.g_phase\[1\].read_word\[0\]"
}

# Move the SRAM clock pin onto the register's clock net
set leaf [[$register findITerm CLK] getNet]
set clock_pin [$sram findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect $leaf
puts "moved [$sram getName]/A_CLK onto [$leaf getName]"
write_db $::env(EDITED_DB)
