# Frozen-check exceptions of a functional ECO

if {$argc != 2} {
  puts stderr "usage: tclsh scripts/eco_except.tcl RECORD OUTPUT"
  exit 2
}
lassign $argv record_path output_path
if {![file exists $record_path]} {
  puts "eco: $record_path not found"
  exit 1
}

# Names as the frozen check prints them
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

# The register a cell belonged to, without its bit and cell suffix
proc register_of {name} {
  regsub {\$.*$} [plain $name] {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}

# Read the record
set record [open $record_path r]
gets $record header
if {$header ne "change\tcell\tmaster"} {
  puts "eco: $record_path does not start with the record's header"
  exit 1
}
set sinks {}
array set removed {}
set line_number 1
while {[gets $record line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    puts "eco: $record_path line $line_number has [llength $fields] fields"
    exit 1
  }
  lassign $fields change cell detail
  switch -- $change {
    added {
    }
    removed {
      lappend removed([register_of $detail]) [plain $cell]
    }
    clock_sink {
      lappend sinks [plain $cell]
    }
    default {
      puts "eco: $record_path line $line_number has an unknown change $change"
      exit 1
    }
  }
}
close $record

# Write the table
# The placement check flags every removed start cell and the clock-tree check
# every new sink. Added cells are flagged by neither, so they are not listed.
set out [open $output_path w]
puts $out "# Frozen-check exceptions of the functional ECO"
puts $out "# Written by scripts/eco_except.tcl from the change's record"
puts $out "# (make eco_except); make eco stops when the layout no longer matches."
puts $out ""
puts $out "\[frozen\]"
puts $out "except = \["
puts $out "  # new registers, which are new sinks of the clock tree"
foreach name [lsort $sinks] {
  puts $out "  \"$name\","
}
foreach owner [lsort [array names removed]] {
  puts $out "  # old next-state logic of $owner, removed once nothing read it"
  foreach name [lsort $removed($owner)] {
    puts $out "  \"$name\","
  }
}
puts $out "\]"
close $out
set count 0
foreach owner [array names removed] {
  incr count [llength $removed($owner)]
}
puts "eco: wrote $output_path with [llength $sinks] clock sinks and $count removed cells"
