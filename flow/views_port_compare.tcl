# Port timing of the views against the flat layout

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corners [expr {[info exists ::env(VIEW_CORNERS)] ? $::env(VIEW_CORNERS) : "slow typ fast"}]
set liberty_name [expr {[info exists ::env(VIEW_LIBERTY_FIGURES)] ? $::env(VIEW_LIBERTY_FIGURES) : "port_timing_liberty_%s.tsv"}]
set tolerance 0.010
set passed 0
set failed 0

proc read_figures {file} {
  if {![file exists $file]} {
    puts "ERROR: $file not found"
    exit 1
  }
  set figures [dict create]
  set input [open $file]
  while {[gets $input line] >= 0} {
    lassign [split $line \t] interface figure port value
    if {![string is double -strict $value]} {
      puts "ERROR: unreadable line in $file: $line"
      exit 1
    }
    dict set figures "$interface $figure" [list $port $value]
  }
  close $input
  return $figures
}

# Compare each interface's worst port, corner by corner
puts [format "%-6s %-18s %-12s %-15s %9s %9s %8s" corner interface figure port flat liberty diff]
foreach corner $corners {
  set flat [read_figures $views_dir/work/port_timing_flat_$corner.tsv]
  set liberty [read_figures $views_dir/work/[format $liberty_name $corner]]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $liberty]] || ![dict size $flat]} {
    puts "FAIL $corner: the flat and liberty figures name different interfaces"
    incr failed
    continue
  }
  dict for {key entry} $flat {
    lassign $entry port flat_value
    lassign [dict get $liberty $key] liberty_port liberty_value
    set difference [expr {$liberty_value - $flat_value}]
    puts [format "%-6s %-18s %-12s %-15s %9.3f %9.3f %8.3f" $corner {*}$key $port $flat_value $liberty_value $difference]
    if {abs($difference) <= $tolerance + 1e-9} {
      incr passed
    } else {
      incr failed
      puts [format "FAIL %s %s: the view is %.3f ns off the flat layout (tolerance %.3f ns)" $corner $key $difference $tolerance]
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
