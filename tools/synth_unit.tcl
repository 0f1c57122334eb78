# Unit synthesis for a proof

# Take the output folder, top module, clock period, threads and the RTL files
lassign $argv out_dir top period threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads
puts "synthesis: unit $top at $period ns, $threads threads, [llength $rtl_files] files, into $out_dir"

# Read the slow corner and the technology
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Restrict the cells as the block's synthesis does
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
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Read the unit
read_rtl -top $top $rtl_files
link_design

# Keep every clock gate of the clock_gate wrapper
set_dont_touch [get_cells -hierarchical *u_cell]

# Synthesize with stages for the equivalence check
# The unit has no constraints of its own, so one period stands for its clock.
synthesize -period $period -stages $out_dir/stages

# Write the reports and the netlist
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$top.v
puts "synthesis: wrote $out_dir/$top.v"
