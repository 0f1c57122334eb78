# Pipeline stage balance

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$layout_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$layout_dir/stage_balance.spef"}]
set passed 0
set failed 0

proc judge {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

# Registers whose names match one of the expressions
proc registers_named {expressions} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::scan_flop_sizes [[$inst getMaster] getName]]} {
      continue
    }
    foreach expression $expressions {
      if {[regexp $expression [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Read the layout with the built tree at every corner
foreach file [list $database $sdc_func $extraction_rules] {
  if {![file exists $file]} {
    puts "ERROR: $file not found"
    exit 1
  }
}
puts "reading $database"
set_thread_count $thread_count
read_db $database
read_corner_timing
set ::clock_tree_built 1
read_constraints $sdc_func
apply_timing_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract a routed layout, and estimate one that is only placed
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "extracting with $extraction_rules"
  extract_routed_parasitics $spef
} else {
  puts "no routing: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Find the worst register-to-register path into each stage at the slow corner
set stages $pipeline_stages
puts [format "%-6s %9s %9s  %-44s %s" stage slack arrival startpoint endpoint]
set arrivals {}
foreach {name expressions} $stages {
  set registers [registers_named $expressions]
  if {![llength $registers]} {
    judge 0 "$name: no register matches $expressions"
    continue
  }
  set data_pins [get_pins [lmap inst $registers { string cat [$inst getName] /D }]]
  set path [lindex [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -corner slow] 0]
  if {$path eq ""} {
    judge 0 "$name: no timed path into its [llength $registers] registers"
    continue
  }
  set startpoint [get_property $path startpoint]
  if {[$startpoint is_top_level_port]} {
    judge 0 "$name: its worst path starts at port [get_full_name $startpoint]"
    continue
  }
  set arrival [get_property $path arrival]
  lappend arrivals $name $arrival
  puts [format "%-6s %9.3f %9.3f  %-44s %s" $name [get_property $path slack] $arrival \
    [get_full_name $startpoint] [get_full_name [get_property $path endpoint]]]
}

# Hold every stage within the limit of the slowest
if {[llength $arrivals] == [llength $stages]} {
  set slowest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {name arrival} $arrivals {
    judge [expr {$slowest - $arrival <= $balance_limit}] \
      [format "%s: %.3f ns, %.3f ns below the slowest stage (limit %.1f ns)" $name $arrival [expr {$slowest - $arrival}] $balance_limit]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
