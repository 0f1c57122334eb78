# Hand-off view checks, common part

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set view_modes {func shift}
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

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Ports match when their names and directions do
proc same_ports {expected found} {
  expr {[lsort -stride 2 -index 0 $expected] eq [lsort -stride 2 -index 0 $found]}
}

# Take the outline and the ports of the final layout
set def_file [open $layout_dir/final.def]
set layout_ports [dict create]
set in_pins 0
while {[gets $def_file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {double($x1 - $x0) / $def_units}]
    set die_height [expr {double($y1 - $y0) / $def_units}]
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {$line eq "END PINS"} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET .*\+ DIRECTION (\S+) \+ USE (\S+)} $line -> name direction use]} {
    dict set layout_ports $name [list $direction $use]
  }
}
close $def_file
set signal_ports [dict filter $layout_ports script {name value} { expr {[lindex $value 1] eq "SIGNAL"} }]
set signal_ports [dict map {name value} $signal_ports { lindex $value 0 }]
puts "views: layout is [format %.2f $die_width] by [format %.2f $die_height] um with [dict size $signal_ports] signal ports"


# Check that every view is there before anything is read
proc require_views {view_files} {
  set missing {}
  foreach file $view_files {
    if {![file exists $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  judge [expr {![llength $missing]}] "[llength $view_files] view files written[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
  if {[llength $missing]} {
    finish
  }
}
