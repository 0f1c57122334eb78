# Patch wiring joined to the start's layout

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
source flow/spare_set.tcl

if {![info exists ::env(METAL_START)]} {
  stop_flow "METAL_START is not set"
}
set start_def $::env(METAL_START)
set start_chains [file dirname $start_def]/scan_chains.tsv
set routed_def $layout_dir/24_patch_route.def
foreach path [list $start_def $start_chains $routed_def $layout_dir/patch_nets.txt $layout_dir/patch_spares.txt] {
  if {![file exists $path]} {
    stop_flow "$path not found"
  }
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Split a DEF section into its entries, by name
proc def_entries {text section} {
  set start [string first "\n$section " $text]
  set end [string first "\nEND $section" $text]
  if {$start < 0 || $end < 0} {
    stop_flow "no $section section"
  }
  set entries [dict create]
  set name ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s+- (\S+)} $line -> entry_name]} {
      set name $entry_name
      dict set entries $name $line
    } elseif {$name ne ""} {
      dict append entries $name "\n$line"
    }
  }
  return $entries
}

# Take the patch nets from the route session, in the start's order
set patch_nets [split [string trim [read_text $layout_dir/patch_nets.txt]] "\n"]
set used_spares [split [string trim [read_text $layout_dir/patch_spares.txt]] "\n"]
set start [read_text $start_def]
set routed_nets [def_entries [read_text $routed_def] NETS]
set def_names [dict create]
foreach name $patch_nets {
  set def_name [string map {[ \\[ ] \\]} $name]
  if {![dict exists $routed_nets $def_name]} {
    stop_flow "patch net $name is missing from $routed_def"
  }
  dict set def_names $def_name 1
}
set section_start [string first "\nNETS " $start]
set section_end [string first "\nEND NETS" $start]
set lines {}
set skip 0
set replaced {}
foreach line [split [string range $start $section_start+1 $section_end-1] "\n"] {
  if {[regexp {^NETS (\d+) ;} $line -> count]} {
    continue
  }
  if {[regexp {^\s+- (\S+)} $line -> name]} {
    set skip [dict exists $def_names $name]
    if {$skip} {
      lappend lines [dict get $routed_nets $name]
      lappend replaced $name
      continue
    }
  }
  if {!$skip} {
    lappend lines $line
  }
}
set added 0
foreach name [dict keys $def_names] {
  if {[lsearch -exact $replaced $name] < 0} {
    lappend lines [dict get $routed_nets $name]
    incr added
  }
}
set net_count [expr {$count + $added}]
set spliced "[string range $start 0 $section_start]NETS $net_count ;\n[join $lines "\n"][string range $start $section_end end]"
set spliced_def $layout_dir/25_patch_spliced.def
set file [open $spliced_def w]
puts -nonewline $file $spliced
close $file
puts "splice: [llength $replaced] patch nets replaced and $added added in $spliced_def"

# Read the joined layout
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $spliced_def
set block [ord::get_db_block]

# Give the supply rules again, since a DEF does not carry them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Mark the spares that stay spare dont_touch, with the tie nets that the
# patch leaves alone
set marked 0
set freed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${spare_prefix}*" $name]} {
    continue
  }
  if {[lsearch -exact $used_spares $name] >= 0} {
    $inst setDoNotTouch 0
    incr freed
  } else {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match "${spare_prefix}*" $name]} {
    continue
  }
  if {[lsearch -exact $patch_nets $name] >= 0} {
    $net setDoNotTouch 0
    incr freed
  } else {
    $net setDoNotTouch 1
    incr marked
  }
}
puts "marked: $marked spare cells and tie nets dont_touch, $freed used by the patch left free"

# Check the layout
check_placement
check_supplies
set antennas [check_antennas -report_file $layout_dir/25_patch_antennas.rpt]
set drc [count_drc $layout_dir/25_patch_check.rpt]
puts "antenna violations: $antennas"
puts "router violations: $drc"
if {$drc || $antennas} {
  stop_flow "the patch left $drc router and $antennas antenna violations"
}
save_stage 25_timeout_status 1

# Compare every cell and every other net with the start
# A metal-only change adds, removes, resizes and moves no cell.
set start_components [def_entries $start COMPONENTS]
set final [read_text $layout_dir/25_timeout_status.def]
set final_components [def_entries $final COMPONENTS]
set cell_faults {}
dict for {name entry} $start_components {
  if {![dict exists $final_components $name]} {
    lappend cell_faults "$name removed"
  } elseif {[string trim [dict get $final_components $name]] ne [string trim $entry]} {
    lappend cell_faults "$name changed"
  }
}
dict for {name entry} $final_components {
  if {![dict exists $start_components $name]} {
    lappend cell_faults "$name added"
  }
}
puts "cells: [llength $cell_faults] of [dict size $start_components] start cells added, removed, resized or moved"
if {[llength $cell_faults]} {
  stop_flow "cells changed: [lrange $cell_faults 0 4]"
}
set start_nets [def_entries $start NETS]
set final_nets [def_entries $final NETS]
set changed {}
set patch_changed 0
dict for {name entry} $start_nets {
  if {![dict exists $final_nets $name]} {
    lappend changed "$name lost"
  } elseif {[dict get $final_nets $name] ne $entry} {
    if {[dict exists $def_names $name]} {
      incr patch_changed
    } else {
      lappend changed $name
    }
  }
}
puts "nets: $patch_changed patch nets changed, [llength $changed] other start nets changed, of [dict size $start_nets]"
if {[llength $changed]} {
  stop_flow "wiring outside the patch changed on [llength $changed] nets ([lrange $changed 0 4])"
}

# Record the scan chains with each used spare flop after the flop that
# drives its scan input
set chains [split [string trim [read_text $start_chains]] "\n"]
set header [lindex $chains 0]
set entries [lrange $chains 1 end]
foreach name $used_spares {
  set inst [$block findInst $name]
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL"} {
    continue
  }
  set source ""
  foreach iterm [[$scan_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
    }
  }
  set index [lsearch -index 3 [lmap entry $entries {split $entry "\t"}] $source]
  if {$index < 0} {
    stop_flow "the scan input of $name comes from $source, which no chain holds"
  }
  lassign [split [lindex $entries $index] "\t"] chain clock position
  set entries [linsert $entries [expr {$index + 1}] [join [list $chain $clock 0 $name] "\t"]]
  puts "scan: $name follows $source in chain $chain"
}
set renumbered {}
set lengths [dict create]
foreach entry $entries {
  lassign [split $entry "\t"] chain clock position register
  dict incr lengths $chain
  lappend renumbered [join [list $chain $clock [expr {[dict get $lengths $chain] - 1}] $register] "\t"]
}
set file [open $layout_dir/scan_chains.tsv w]
puts $file $header
puts $file [join $renumbered "\n"]
close $file
dict for {chain length} $lengths {
  puts "chain $chain: $length flops"
}
