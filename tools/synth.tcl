# Piave-SYNC synthesis

# Take the output folder, FIELD_PHASES, threads and the RTL files
lassign $argv out_dir field_phases threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads
puts "synthesis: FIELD_PHASES=$field_phases, $threads threads, [llength $rtl_files] files, into $out_dir"

# Read the slow corner and the technology
# The SRAM macro is the 1024x32 unless SRAM_MACRO names another
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] && $::env(SRAM_MACRO) ne "" ? $::env(SRAM_MACRO) : "RM_IHPSG13_1P_1024x32_c2_bm_bist"}]
if {[llength $sram_macro] != 1} {
  error "SRAM_MACRO must name one macro, not '$sram_macro'"
}
puts "synthesis: SRAM macro $sram_macro"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_macro}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_macro.lef

# Restrict the cells
# Registers map to one cell alone, sg13g2_dfrbp_1 unless SYNTH_REGISTER names
# another, so that the layout can swap each one for its scan twin in place.
# Latches, tri-state drivers and delay cells are never inferred.
set register_cell [expr {[info exists ::env(SYNTH_REGISTER)] ? $::env(SYNTH_REGISTER) : "sg13g2_dfrbp_1"}]
set register_cells {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
if {[lsearch -exact $register_cells $register_cell] < 0} {
  error "SYNTH_REGISTER $register_cell is not one of $register_cells"
}
puts "synthesis: registers map to $register_cell"
set_dont_use [concat [lsearch -all -inline -not -exact $register_cells $register_cell] {
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}]

# Keep registers as written
# Registers that are constant or equal from reset on stay, and none holds its
# complement, so that the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Add no clock gates of our own
set_clock_gating -off

# Read the design
read_rtl -top piave_sync -parameter FIELD_PHASES=$field_phases $rtl_files
link_design

# Keep every clock gate of the clock_gate wrapper, even one whose enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]

# Read the functional constraints
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
puts "synthesis: constraints $sdc"
read_sdc -read_dir /opt/signoff $sdc

# Synthesize with stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Write the netlist
write_netlist $out_dir/piave_sync.v
puts "synthesis: wrote $out_dir/piave_sync.v"
