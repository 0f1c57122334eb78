# Spare cells joined to the start's wiring

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
source flow/spare_set.tcl

if {![info exists ::env(SPARE_START)]} {
  stop_flow "SPARE_START is not set"
}
set start_def [file rootname $::env(SPARE_START)].def
set placed_def $layout_dir/20_spare_place.def
set routed_def $layout_dir/21_spare_route.def
foreach path [list $start_def $placed_def $routed_def $layout_dir/spare_clusters.tsv] {
  if {![file exists $path]} {
    stop_flow "$path not found"
  }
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

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Take the spares' places and the tie nets' wiring from the route session
set placed [read_text $placed_def]
set routed [read_text $routed_def]
set routed_components [def_entries $routed COMPONENTS]
set routed_nets [def_entries $routed NETS]
set taken 0
foreach section {COMPONENTS NETS} {
  set source [expr {$section eq "COMPONENTS" ? $routed_components : $routed_nets}]
  set start [string first "\n$section " $placed]
  set end [string first "\nEND $section" $placed]
  set lines {}
  set skip 0
  foreach line [split [string range $placed $start+1 $end-1] "\n"] {
    if {[regexp {^\s+- (\S+)} $line -> name]} {
      set skip [string match "${spare_prefix}*" $name]
      if {$skip} {
        if {![dict exists $source $name]} {
          stop_flow "$name is missing from $routed_def"
        }
        lappend lines [dict get $source $name]
        incr taken
        continue
      }
    }
    if {!$skip} {
      lappend lines $line
    }
  }
  set placed "[string range $placed 0 $start][join $lines "\n"][string range $placed $end end]"
}
set spliced_def $layout_dir/22_spare_spliced.def
set spliced [open $spliced_def w]
puts -nonewline $spliced $placed
close $spliced
puts "splice: $taken spare cells and tie nets taken from $routed_def"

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

# Mark the set dont_touch
set marked 0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string match "${spare_prefix}*" [$net getName]]} {
    $net setDoNotTouch 1
    incr marked
  }
}
puts "marked: $marked spare cells and tie nets dont_touch"

# Fill the windows again and check
filler_placement $fill_cells
global_connect
check_placement
check_supplies
set antennas [check_antennas -report_file $layout_dir/22_spare_antennas.rpt]
set drc [count_drc $layout_dir/22_spare_check.rpt]
puts "antenna violations: $antennas"
puts "router violations: $drc"
if {$drc || $antennas} {
  stop_flow "the spares left $drc router and $antennas antenna violations"
}

# Record each spare with its cluster's region
set region [dict create]
set clusters [open $layout_dir/spare_clusters.tsv r]
gets $clusters header
while {[gets $clusters line] >= 0} {
  lassign [split $line "\t"] cluster cluster_region
  dict set region $cluster $cluster_region
}
close $clusters
set record [open $layout_dir/spare_cells.tsv w]
puts $record "cluster\tregion\tcell\tmaster\tx\ty"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp "^(${spare_prefix}c\\d+)_" $name -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  puts $record [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $cluster [dict get $region $cluster] $name [[$inst getMaster] getName] \
    [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $record
save_stage 22_spare_cells 1

# Compare every start net's wiring with the start
set start_nets [def_entries [read_text $start_def] NETS]
set final_nets [def_entries [read_text $layout_dir/22_spare_cells.def] NETS]
set changed {}
set added 0
dict for {name entry} $final_nets {
  if {![dict exists $start_nets $name]} {
    incr added
  } elseif {[dict get $start_nets $name] ne $entry} {
    lappend changed $name
  }
}
set lost [expr {[dict size $start_nets] - ([dict size $final_nets] - $added)}]
puts "nets: [llength $changed] of [dict size $start_nets] start nets changed, $lost lost, $added added"
if {[llength $changed] || $lost} {
  stop_flow "the start's wiring changed on [llength $changed] nets ([lrange $changed 0 4]), $lost lost"
}
