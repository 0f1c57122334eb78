# Metal-only patch on the spare cells

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
source flow/spare_set.tcl

foreach name {METAL_START METAL_PATCH} {
  if {![info exists ::env($name)]} {
    stop_flow "$name is not set"
  }
}
set start_def $::env(METAL_START)
set patch_file $::env(METAL_PATCH)
foreach path [list $start_def $patch_file] {
  if {![file exists $path]} {
    stop_flow "$path not found"
  }
}
file mkdir $layout_dir

# Read the start's final DEF
# As in the spare stages, the routed nets become special wiring in a session
# read from the DEF, since the router moves the wires of neighbouring nets
# when it routes new ones.
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $start_def
set block [ord::get_db_block]
puts "patch: $patch_file on $start_def"

# Find an instance by its plain name
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [$::block dbuToMicrons $x] [$::block dbuToMicrons $y]
}

# Read the patch
set rows {}
set file [open $patch_file r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [string match "instance\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    stop_flow "patch line not understood: $line"
  }
  lappend rows $fields
}
close $file
puts "patch: [llength $rows] pin moves"

# Check every pin and every design net before anything moves
set new_nets {}
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [find_instance $inst_name]
  if {$inst eq "NULL"} {
    stop_flow "patch names instance $inst_name, which the start lacks"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stop_flow "patch names pin $pin_name, which $inst_name lacks"
  }
  if {[string match "${spare_prefix}*" $inst_name] && ![string match "${spare_prefix}*" [$inst getName]]} {
    stop_flow "$inst_name is not a spare"
  }
  if {[$block findNet $net_name] eq "NULL" && [lsearch -exact $new_nets $net_name] < 0} {
    lappend new_nets $net_name
  }
}
puts "patch: [llength $new_nets] new nets ([join $new_nets {, }])"

# Move each pin onto its net
# The nets that lose or gain a pin are the patch's nets, and only these are
# routed again.
set patch_nets [dict create]
set used_spares {}
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [find_instance $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set patch_nets [$old_net getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set patch_nets $net_name 1
  if {[string match "${spare_prefix}*" [$inst getName]] && [lsearch -exact $used_spares [$inst getName]] < 0} {
    lappend used_spares [$inst getName]
  }
}
puts "patch: [llength $used_spares] spares used ([join $used_spares {, }])"

# Drop the tie nets that no spare input is left on
set emptied {}
foreach name [dict keys $patch_nets] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [string match "${spare_prefix}*" $name]} {
    lappend emptied $name
  }
}
if {[llength $emptied]} {
  stop_flow "the patch leaves tie nets without a load ([join $emptied {, }]); leave their tie cells in place and name another spare"
}

# Check each patch net's driver, fanout and span
# The span of a moved pin is its Manhattan distance from the net's driver, or
# from the driver to each load where the moved pin drives, against the
# distance bound of the spare set. Loads that the net had before keep their
# routes' length and are not counted.
set moved [dict create]
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [find_instance $inst_name]
  dict set moved "[$inst getName]/$pin_name" 1
}
set fanout_limit $clock_fanout_limit
set table [open $layout_dir/patch_nets.tsv w]
puts $table "net\tdriver\tloads\tspan_um\tfarthest_pin"
set worst 0.0
set over {}
foreach name [lsort [dict keys $patch_nets]] {
  set net [$block findNet $name]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1} {
    stop_flow "net $name has [llength $drivers] drivers after the patch"
  }
  if {[llength $loads] == 0 || [llength $loads] > $fanout_limit} {
    stop_flow "net $name has [llength $loads] loads after the patch (limit $fanout_limit)"
  }
  set driver [lindex $drivers 0]
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [pin_xy $driver] driver_x driver_y
  set longest 0.0
  set farthest "-"
  foreach iterm $loads {
    set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $moved $driver_name] && ![dict exists $moved $load_name]} {
      continue
    }
    lassign [pin_xy $iterm] x y
    set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$span > $longest} {
      set longest $span
      set farthest $load_name
    }
  }
  puts $table [format "%s\t%s\t%d\t%.1f\t%s" $name $driver_name [llength $loads] $longest $farthest]
  puts [format "net %-28s %d loads, new span %6.1f um from %s to %s" $name [llength $loads] $longest $driver_name $farthest]
  if {$longest > $spare_distance_bound} {
    lappend over $name
  }
  set worst [expr {max($worst, $longest)}]
}
close $table
puts [format "distance: longest new span %.1f um over [dict size $patch_nets] patch nets (bound %.0f um)" $worst $spare_distance_bound]
if {[llength $over]} {
  stop_flow "spans beyond the bound on [join $over {, }]; put a spare buffer on them"
}
if {[info exists ::env(METAL_PLAN_ONLY)]} {
  puts "plan: stopped before routing, as asked"
  exit 0
}

# Hold every other routed net as special wiring
set held 0
set held_nets {}
set shapes 0
set dropped 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $patch_nets [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "held: $held nets as $shapes special shapes, $dropped patch nets unrouted"

# Route the patch nets
# Antennas are cured by metal bridges alone, so that no diode or repeater
# adds a base cell. A pin that the held wiring shuts in stops the router, and
# the patch must then name another spare.
# The patch nets' 1.2 wiring lies on Metal1 to Metal5. With Metal5 as the top
# layer, TopMetal1 and every layer above it stay as in 1.2.
set patch_top_layer Metal5
set_routing_layers -signal $min_signal_layer-$patch_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/24_patch_route_drc.rpt -no_timing -bridge_antennas -verbose 1
set_thread_count $thread_count
set drc [count_drc $layout_dir/24_patch_route_check.rpt]
puts "router violations: $drc"
if {$drc} {
  stop_flow "the patch nets left $drc router violations"
}

# Report the layers of the new wiring
set layers [dict create]
foreach name [dict keys $patch_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    stop_flow "patch net $name has no wiring"
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
}
puts "layers: patch wiring on [join [lsort [dict keys $layers]] {, }]"

# Write the patch nets' wiring
# The held wiring is dropped first, so that only the patch nets are taken
# from this DEF.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
set record [open $layout_dir/patch_nets.txt w]
puts $record [join [lsort [dict keys $patch_nets]] "\n"]
close $record
set record [open $layout_dir/patch_spares.txt w]
puts $record [join [lsort $used_spares] "\n"]
close $record
write_def $layout_dir/24_patch_route.def
puts "saved $layout_dir/24_patch_route.def"
