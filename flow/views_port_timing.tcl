# Port timing of the flat layout or of the timing views

source flow/settings.tcl
source flow/common.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : ""}]
if {$corner ni $corner_names || $source ni {flat liberty}} {
  stop_flow "VIEW_CORNER must be one of $corner_names and VIEW_SOURCE flat or liberty"
}
set sdc $views_dir/work/handoff_func_undriven.sdc
set spef $views_dir/piave_sync_$corner.spef
# The view's corner can be set apart from the analysis corner for the bad case
set lib_corner [expr {[info exists ::env(VIEW_LIB_CORNER)] ? $::env(VIEW_LIB_CORNER) : $corner}]
set lib $views_dir/piave_sync_func_$lib_corner.lib
set figures_name [expr {[info exists ::env(VIEW_FIGURES)] ? $::env(VIEW_FIGURES) : "port_timing_${source}_$corner.tsv"}]
foreach file [list $sdc $spef $lib $views_dir/piave_sync.lef $layout_dir/final.odb] {
  if {![file exists $file]} {
    stop_flow "$file not found"
  }
}
set_thread_count $thread_count
define_corners $corner

# Load the flat layout with its parasitics
if {$source eq "flat"} {
  read_db $layout_dir/final.odb
  foreach cell_lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $cell_lib
  }
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Or load the block's timing view in a wrapper
# The wrapper carries the block's ports under the same names, so the
# hand-off SDC reads onto it as it reads onto the layout.
if {$source eq "liberty"} {
  read_lef $tech_lef
  read_lef $views_dir/piave_sync.lef
  read_liberty -corner $corner $lib
  set master [[ord::get_db] findMaster $top]
  set buses [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set buses $name [list [list "" $direction]]
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set direction [lindex $bits 0 1]
    set indices [lmap bit $bits { lindex $bit 0 }]
    if {[lindex $indices 0] ne ""} {
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  file mkdir $views_dir/work
  set wrapper_file $views_dir/work/port_timing_[pid].v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module port_timing ([join [dict keys $buses] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $top u_block (\n[join $connections ",\n"]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design port_timing
  read_constraints $sdc

  # Propagate the clocks, since the view's clock tree arcs count only then
  set_propagated_clock [all_clocks]
}

# Measure the worst port of each interface
set interfaces {
  sample_input {in_valid in_i[*] in_q[*]}
  equalizer_stream {eq_*}
  status {sts_*}
  register_port_in {reg_req reg_write reg_addr[*] reg_wdata[*]}
  register_port_out {reg_ack reg_rdata[*]}
}
set figures_file [open $views_dir/work/$figures_name w]
foreach {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} figure {setup_slack hold_slack} {
    set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      stop_flow "no $delay path $side $interface"
    }
    set port [get_full_name [expr {$side eq "-from" ? [$path startpoint] : [$path endpoint]}]]
    set value [sta::time_sta_ui [$path slack]]
    puts $figures_file [join [list $interface $figure $port [format %.3f $value]] \t]
    puts [format "views: %s %s %s %s %.3f ns at %s" $source $corner $interface $figure $value $port]
  }
}
close $figures_file
