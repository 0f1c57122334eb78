# Hand-off timing view checks of one mode

source flow/views_check_common.tcl
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ni $view_modes} {
  puts "ERROR: VIEW_MODE must be one of $view_modes"
  exit 1
}
puts "views: $mode mode"

# Require the mode's views
set view_files [list $views_dir/piave_sync.lef $views_dir/piave_sync_$mode.sdc]
foreach corner $corner_names {
  lappend view_files $views_dir/piave_sync_${mode}_$corner.lib
}
require_views $view_files

# Read the abstract, which the wrapper below needs to link
read_lef $tech_lef
read_lef $views_dir/piave_sync.lef

# Read the timing views, one library a corner
define_corners {*}$corner_names
foreach corner $corner_names {
  set library piave_sync_${mode}_$corner
  if {[catch { read_liberty -corner $corner $views_dir/$library.lib } message]} {
    judge 0 "$library.lib reads: $message"
    finish
  }
  set lib_ports [dict create]
  foreach port [get_lib_pins $library/$top/*] {
    if {![$port is_bus]} {
      dict set lib_ports [get_name $port] [string toupper [get_property $port direction]]
    }
  }
  judge [same_ports $signal_ports $lib_ports] \
    "$library.lib reads and has every port of the layout with its direction ([dict size $lib_ports] found)"
}

# Place the block alone in a wrapper with its ports
set buses [dict create]
foreach name [lsort -dictionary [dict keys $signal_ports]] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {name indices} $buses {
  set port $name
  if {[llength $indices]} {
    set port "$name\[[lindex $indices 0]\]"
  }
  set direction [string tolower [dict get $signal_ports $port]]
  if {[llength $indices]} {
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend connections "    .$name\($name\)"
}
set work_dir $views_dir/work
file mkdir $work_dir
set wrapper [open $work_dir/views_check_$mode.v w]
puts $wrapper "module views_check ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work_dir/views_check_$mode.v
link_design views_check

# Measure the clock-to-output of each view
# The clock starts at the block's own pin and is propagated, so the arcs
# include the block's clock tree and nothing outside it.
create_clock -name view_clock -period 10.0 [get_pins u_block/clk]
set_propagated_clock [get_clocks view_clock]
set clock_to_output [dict create]
foreach corner $corner_names {
  foreach side {max min} {
    set arrivals {}
    foreach path_end [find_timing_paths -from [get_clocks view_clock] -to [all_outputs] -unconstrained \
        -path_delay $side -scene $corner -group_path_count 1000 -endpoint_path_count 1] {
      lappend arrivals [sta::time_sta_ui [$path_end data_arrival_time]]
    }
    if {![llength $arrivals]} {
      judge 0 "piave_sync_${mode}_$corner.lib has clock-to-output arcs from clk"
      finish
    }
    dict set clock_to_output $corner $side [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
  }
  puts [format "views: %s clock-to-output %.3f to %.3f ns over %d outputs" $corner \
    [dict get $clock_to_output $corner min] [dict get $clock_to_output $corner max] [llength $arrivals]]
}
foreach side {max min} label {longest shortest} {
  set fast [dict get $clock_to_output fast $side]
  set slow [dict get $clock_to_output slow $side]
  judge [expr {$fast < $slow}] [format "%s clock-to-output %.3f ns at fast against %.3f ns at slow" $label $fast $slow]
}
delete_clock [get_clocks view_clock]

# Compare the minimum periods of the corners
# A fast view written with every corner loaded took the slow corner's
# minimum period, so each clock's figure must fall from slow to fast.
set min_periods [dict create]
foreach corner {slow fast} {
  set lib_file [open $views_dir/piave_sync_${mode}_$corner.lib]
  set text [read $lib_file]
  close $lib_file
  set pattern {related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\s*\(\w+\)\s*\{\s*values\s*\(\s*"([^"]+)"}
  foreach {match clock period} [regexp -all -inline $pattern $text] {
    dict set min_periods $clock $corner $period
  }
}
judge [expr {[lsort [dict keys $min_periods]] eq {cfg_clk clk}}] "the slow and fast views give minimum periods for [dict keys $min_periods]"
dict for {clock periods} $min_periods {
  if {[dict exists $periods slow] && [dict exists $periods fast]} {
    judge [expr {[dict get $periods fast] < [dict get $periods slow]}] \
      [format "minimum period of %s %.3f ns at fast against %.3f ns at slow" $clock [dict get $periods fast] [dict get $periods slow]]
  }
}

# Read the constraints onto the views
# The driving cells of the constraints come from the kit's cell library. The
# SDC's current_design names the block rather than the wrapper, which only
# draws a warning.
foreach corner $corner_names {
  read_liberty -corner $corner [lindex [dict get $corner_libs $corner] 0]
}
with_output_to_variable text [list read_sdc $views_dir/piave_sync_$mode.sdc]
puts -nonewline $text
set unmatched [regexp -all -line {not found|does nothing|matches nothing} $text]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
judge [expr {!$unmatched && $clocks eq {cfg_clk clk}}] "piave_sync_$mode.sdc reads onto the views with clocks $clocks and $unmatched unmatched names"

# Check that every timed port has a setup bound
# The resets are bounded by set_max_delay alone, with no hold check, so
# check_setup would report them. Ports held by case analysis carry no paths.
set clock_ports [lmap pin [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $pin }]
set open_ports {}
set timed_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  if {![llength [find_timing_paths $side $port -path_delay max -unconstrained]]} {
    continue
  }
  lappend timed_ports [get_full_name $port]
  if {![llength [find_timing_paths $side $port -path_delay max]]} {
    lappend open_ports [get_full_name $port]
  }
}
judge [expr {[llength $timed_ports] > 0 && ![llength $open_ports]}] \
  "piave_sync_$mode.sdc bounds the setup of all [llength $timed_ports] timed ports of the views[expr {[llength $open_ports] ? ", not of $open_ports" : ""}]"

# Check that the mode's own interfaces are timed
set mode_ports [dict create func {in_* eq_* sts_* reg_*} shift {scan_in* scan_out*}]
set untimed {}
foreach port [get_ports [dict get $mode_ports $mode]] {
  if {[get_full_name $port] ni $timed_ports} {
    lappend untimed [get_full_name $port]
  }
}
judge [expr {![llength $untimed]}] \
  "the views time every port of [dict get $mode_ports $mode] in $mode mode[expr {[llength $untimed] ? ", not $untimed" : ""}]"

finish
