# Hand-off view checks of the layout

source flow/views_check_common.tcl

# Require the layout views
set view_files [list $views_dir/piave_sync.gds $views_dir/piave_sync.v $views_dir/piave_sync.lef]
foreach corner $corner_names {
  lappend view_files $views_dir/piave_sync_$corner.spef
}
foreach mode $view_modes {
  lappend view_files $views_dir/piave_sync_$mode.sdc
  foreach corner $corner_names {
    lappend view_files $views_dir/piave_sync_${mode}_$corner.lib
  }
}
require_views $view_files

# Compare the GDS with the merged layout
set gds_same [expr {[file size $views_dir/piave_sync.gds] == [file size $layout_dir/final.gds]}]
if {$gds_same} {
  set first [open $views_dir/piave_sync.gds rb]
  set second [open $layout_dir/final.gds rb]
  set gds_same [expr {[read $first] eq [read $second]}]
  close $first
  close $second
}
judge $gds_same "piave_sync.gds is the merged GDS of the final layout"

# Compare the netlist's ports with the layout's
set netlist_file [open $views_dir/piave_sync.v]
set netlist [read $netlist_file]
close $netlist_file
set header [regexp {(?n)^module piave_sync\M} $netlist]
set netlist_ports [dict create]
foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $netlist] {
  if {$msb eq ""} {
    dict set netlist_ports $name [string toupper $direction]
    continue
  }
  for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
    dict set netlist_ports "$name\[$index\]" [string toupper $direction]
  }
}
judge [expr {$header && [same_ports $signal_ports $netlist_ports]}] \
  "piave_sync.v holds module $top with the layout's ports and directions ([dict size $netlist_ports] found)"

# Compare the parasitics of the corners
set totals [dict create]
set net_counts {}
foreach corner $corner_names {
  set spef [open $views_dir/piave_sync_$corner.spef]
  set design ""
  set nets 0
  set total 0.0
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)$} $line -> capacitance]} {
      incr nets
      set total [expr {$total + $capacitance}]
    } elseif {$design eq ""} {
      regexp {^\*DESIGN "(.*)"} $line -> design
    }
  }
  close $spef
  dict set totals $corner $total
  puts "views: $corner parasitics of $nets nets, [format %.1f $total] pF in all"
  judge [expr {$design eq $top && $nets > 0}] "piave_sync_$corner.spef describes $top"
  lappend net_counts $nets
}
judge [expr {[llength [lsort -unique $net_counts]] == 1 && [dict get $totals slow] > [dict get $totals typ]
  && [dict get $totals typ] > [dict get $totals fast]}] \
  "the corners' parasitics hold the same nets, with the most capacitance at slow and the least at fast"

# Take each signal pin's shape from the final layout
set def_file [open $layout_dir/final.def]
set layout_shapes [dict create]
set in_pins 0
set pin_name ""
while {[gets $def_file line] >= 0} {
  if {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {$line eq "END PINS"} {
    break
  } elseif {!$in_pins} {
    continue
  } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set pin_name [expr {[dict exists $signal_ports $name] ? $name : ""}]
  } elseif {$pin_name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set shape [list $layer $x0 $y0 $x1 $y1]
  } elseif {$pin_name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      puts "ERROR: pin $pin_name is placed $orient, which this check does not read"
      exit 1
    }
    lassign $shape layer x0 y0 x1 y1
    dict set layout_shapes $pin_name [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] \
      [expr {$x + $x1}] [expr {$y + $y1}]] { expr {double($value) / $def_units} }]]
  }
}
close $def_file

# Read the abstract back
read_lef $tech_lef
read_lef $views_dir/piave_sync.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  judge 0 "piave_sync.lef holds a macro $top"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
judge [expr {[$master getType] eq "BLOCK" && abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  "piave_sync.lef is a block of [format %.2f $width] by [format %.2f $height] um, the die of the layout"

# Compare the abstract's pins with the layout's ports
set lef_ports [dict create]
set supply_shapes [dict create VDD 0 VSS 0]
set supply_off_layer 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set lef_ports $name $type
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          dict incr supply_shapes $name
        } else {
          incr supply_off_layer
        }
      }
    }
  } else {
    dict set lef_ports $name [$mterm getIoType]
  }
}
set lef_signals [dict filter $lef_ports script {name type} { expr {$type ni {POWER GROUND}} }]
judge [same_ports $signal_ports $lef_signals] \
  "piave_sync.lef has all [dict size $signal_ports] signal pins of the layout with their directions ([dict size $lef_signals] found)"

# Compare the abstract's pin shapes with the layout's
set moved {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $layout_shapes $name]} {
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { expr {double($value) / $dbu} }]]
    }
  }
  set expected [dict get $layout_shapes $name]
  set same [expr {[llength $boxes] == 1 && [lindex $boxes 0 0] eq [lindex $expected 0]}]
  foreach a [lrange [lindex $boxes 0] 1 end] b [lrange $expected 1 end] {
    if {$a eq "" || abs($a - $b) > 0.001} {
      set same 0
    }
  }
  if {!$same} {
    lappend moved $name
  }
}
judge [expr {[dict size $layout_shapes] == [dict size $signal_ports] && ![llength $moved]}] \
  "piave_sync.lef draws each of [dict size $layout_shapes] signal pins on the layout's layer and shape[expr {[llength $moved] ? ", not [join $moved {, }]" : ""}]"
judge [expr {[dict exists $lef_ports VDD] && [dict get $lef_ports VDD] eq "POWER" && [dict exists $lef_ports VSS]
  && [dict get $lef_ports VSS] eq "GROUND" && [dict get $supply_shapes VDD] > 0 && [dict get $supply_shapes VSS] > 0
  && $supply_off_layer == 0}] \
  "piave_sync.lef has VDD and VSS as supply pins on TopMetal1 ([dict get $supply_shapes VDD] and [dict get $supply_shapes VSS] straps)"

finish
