# Worst paths into the registers that a functional ECO changes

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$layout_dir/final.odb"}]
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "$layout_dir/final.spef"}]
set register_file $::env(ECO_REGISTERS)
set report_path [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "$layout_dir/eco_paths.rpt"}]
foreach path [list $database $spef $register_file] {
  if {![file exists $path]} {
    puts "ERROR: $path not found"
    exit 1
  }
}

# Open the layout with its extracted parasitics
set_thread_count $thread_count
read_db $database
read_corner_timing
set ::clock_tree_built 1
read_constraints $sdc_func
apply_timing_settings
set_propagated_clock [all_clocks]
read_spef $spef
puts "paths: $database with $spef"

# Collect the data pins of the listed registers
# PATHS_PIN names another input, such as SCD for the scan paths of shift mode.
set patterns {}
set listed [open $register_file r]
while {[gets $listed line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend patterns $line
  }
}
close $listed
set data_pin [expr {[info exists ::env(PATHS_PIN)] ? $::env(PATHS_PIN) : "D"}]
set pins {}
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm $data_pin] eq "NULL"} {
    continue
  }
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == $data_pin"]
      lappend names $name
      break
    }
  }
}
if {[llength $pins] == 0} {
  puts "ERROR: no register of the layout matches $register_file"
  exit 1
}
puts "paths: [llength $pins] register inputs"
foreach name [lsort $names] {
  puts "paths: register $name"
}

# Report the worst setup path at the slow corner and hold path at the fast one
set report [open $report_path w]
foreach {check corner} {max slow min fast} {
  # Take the worst over the pins one by one, since one search over all of
  # them returns each path group's path in no order of slack
  set path ""
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  foreach pin $pins {
    set pin_path ""
    foreach candidate [find_timing_paths -to $pin -path_delay $check -corner $corner -group_path_count 1] {
      if {$pin_path eq "" || [get_property $candidate slack] < [get_property $pin_path slack]} {
        set pin_path $candidate
      }
    }
    if {$pin_path eq ""} {
      continue
    }
    puts [format "pin %s %s %s: slack %.3f ns" $corner $kind [get_full_name $pin] [get_property $pin_path slack]]
    if {$path eq "" || [get_property $pin_path slack] < [get_property $path slack]} {
      set path $pin_path
    }
  }
  if {$path eq ""} {
    puts "ERROR: no $check path at the $corner corner"
    exit 1
  }
  puts [format "%s %s: slack %.3f ns, %s to %s" $corner $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  with_output_to_variable text { report_checks -to $pins -path_delay $check -corner $corner -format full_clock_expanded -digits 3 }
  puts $report $text
}
close $report
puts "paths: written to $report_path"
