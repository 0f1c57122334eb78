# Functional change on the routed layout

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl

# Take the start database, the changed netlist and the changed registers
foreach name {ECO_START ECO_NETLIST ECO_REGISTERS ECO_PREFIX} {
  if {![info exists ::env($name)]} {
    stop_flow "$name is not set"
  }
}
set start_db $::env(ECO_START)
set new_netlist $::env(ECO_NETLIST)
set register_file $::env(ECO_REGISTERS)
set prefix $::env(ECO_PREFIX)
foreach path [list $start_db $new_netlist $register_file] {
  if {![file exists $path]} {
    stop_flow "$path not found"
  }
}

# Open the start as every stage from the tree on is opened
set_thread_count $thread_count
read_db $start_db
read_corner_timing
set ::clock_tree_built 1
read_constraints $sdc_func
apply_timing_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
puts "change on $start_db from $new_netlist"

# Cells that end a cone: registers, latches, clock gates and macros
set boundary_masters {sg13g2_df* sg13g2_sdf* sg13g2_dl* sg13g2_*lgcp* RM_*}

proc is_boundary {master} {
  foreach pattern $::boundary_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Names as the database keeps them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc net_text {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Read the changed netlist: instances, their pins and each net's driver
set text [open $new_netlist r]
set current ""
set input_ports {}
while {[gets $text line] >= 0} {
  if {[regexp {^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> range high low port]} {
    if {$range eq ""} {
      lappend input_ports $port
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend input_ports "$port\[$bit\]"
      }
    }
  } elseif {[regexp {^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
    set current [net_text $name]
    set cell_master($current) $master
    set cell_pins($current) {}
  } elseif {$current ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim $net]
    if {[string index $net 0] eq "\{"} {
      # A bus pin lists its bits from the highest down
      set bits [split [string trim $net "\{\} "] ","]
      set bit [llength $bits]
      foreach item $bits {
        incr bit -1
        lappend cell_pins($current) "$pin\[$bit\]" [net_text $item]
      }
    } else {
      lappend cell_pins($current) $pin [net_text $net]
    }
  } elseif {[regexp {^\s+\);} $line]} {
    set current ""
  }
}
close $text
puts "netlist: [array size cell_master] cells, [llength $input_ports] input port bits"

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    stop_flow "cell $name is not in the libraries"
  }
  return $master
}

proc is_output {master_name pin} {
  set mterm [[master_of $master_name] findMTerm $pin]
  if {$mterm eq "NULL"} {
    stop_flow "$master_name has no pin $pin"
  }
  expr {[$mterm getIoType] eq "OUTPUT"}
}

foreach cell [array names cell_master] {
  foreach {pin net} $cell_pins($cell) {
    if {[is_output $cell_master($cell) $pin]} {
      set driver($net) [list $cell $pin]
    } else {
      lappend loads($net) [list $cell $pin]
    }
  }
}

# Collect the changed registers
# The listed registers are those whose next state the change alters; the
# registers of the new netlist that the layout lacks are added to them.
set patterns {}
set listed [open $register_file r]
while {[gets $listed line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend patterns $line
  }
}
close $listed
set changed {}
set added {}
foreach cell [lsort [array names cell_master]] {
  if {![is_boundary $cell_master($cell)] || [string match RM_* $cell_master($cell)]} {
    continue
  }
  if {[$block findInst [db_name $cell]] eq "NULL"} {
    lappend added $cell
    lappend changed $cell
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern $cell]} {
      lappend changed $cell
      break
    }
  }
}
foreach pattern $patterns {
  if {[llength [lsearch -all -glob $changed $pattern]] == 0} {
    stop_flow "no register of the netlist matches $pattern"
  }
}
puts "registers: [llength $changed] changed, [llength $added] of them new"

# Walk the fan-in cone of each changed register back to registers and ports
set cone {}
array set in_cone {}
proc walk_cone {net} {
  if {[string match {1'b*} $net]} {
    stop_flow "constant $net in a cone; the netlist should carry tie cells"
  }
  if {![info exists ::driver($net)]} {
    if {[lsearch -exact $::input_ports $net] < 0} {
      stop_flow "net $net has no driver in the netlist"
    }
    return
  }
  set cell [lindex $::driver($net) 0]
  if {[is_boundary $::cell_master($cell)] || [info exists ::in_cone($cell)]} {
    return
  }
  set ::in_cone($cell) 1
  foreach {pin input} $::cell_pins($cell) {
    if {![is_output $::cell_master($cell) $pin]} {
      walk_cone $input
    }
  }
  lappend ::cone $cell
}
foreach register $changed {
  walk_cone [dict get $cell_pins($register) D]
}
puts "cones: [llength $cone] gates to copy"

# A new register may feed only copied gates and changed registers
foreach register $added {
  foreach pin {Q Q_N} {
    if {![dict exists $cell_pins($register) $pin]} {
      continue
    }
    set net [dict get $cell_pins($register) $pin]
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      set reader [lindex $load 0]
      if {![info exists in_cone($reader)] && [lsearch -exact $changed $reader] < 0} {
        stop_flow "new register $register feeds $reader, which is neither copied nor listed"
      }
    }
  }
}

# Measure the old cones of the changed registers in the start layout
set old_cone_count 0
array set in_old_cone {}
proc walk_old_cone {net} {
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    return
  }
  set inst [$source getInst]
  if {[is_boundary [[$inst getMaster] getName]] || [info exists ::in_old_cone($inst)]} {
    return
  }
  set ::in_old_cone($inst) 1
  incr ::old_cone_count
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      walk_old_cone [$iterm getNet]
    }
  }
}
foreach register $changed {
  if {[lsearch -exact $added $register] < 0} {
    walk_old_cone [[[$block findInst [db_name $register]] findITerm D] getNet]
  }
}
puts "old cones: $old_cone_count cells in the start layout"

# Open the incremental route before the first edit
remove_fillers
global_route -start_incremental

# Create the new registers as scan flops, each named as in the netlist
set new_insts {}
foreach register $added {
  set inst [odb::dbInst_create $block [master_of $scan_flop] [db_name $register]]
  lappend new_insts $inst
}

# Nets touched by the change, whose wires are rerouted, and the pins that
# the change connects
array set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) $net
  }
}
set new_loads {}
proc attach {iterm net} {
  $iterm connect $net
  touch $net
  lappend ::new_loads $iterm
}

# The nets of the buffer tree that carries a net's signal
proc tree_nets {net {exclude ""}} {
  set root $net
  while {1} {
    set source [$root getFirstOutput]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      break
    }
    set root [[[$source getInst] findITerm A] getNet]
  }
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $exclude && [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Input ports are taken behind their input buffer
proc port_side_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop_flow "port $port not found"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Map a net of the netlist to the database, creating it where needed
array set mapped {}
set net_index 0
proc map_net {net} {
  if {[info exists ::mapped($net)]} {
    return $::mapped($net)
  }
  if {![info exists ::driver($net)]} {
    set result [port_side_net $net]
  } else {
    lassign $::driver($net) cell pin
    if {[info exists ::inst_name($cell)]} {
      set result [odb::dbNet_create $::block "${::prefix}n[incr ::net_index]"]
      [[$::block findInst $::inst_name($cell)] findITerm $pin] connect $result
    } else {
      set inst [$::block findInst [db_name $cell]]
      if {$inst eq "NULL"} {
        stop_flow "boundary cell $cell is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set result [$iterm getNet]
      if {$result eq "NULL"} {
        set result [odb::dbNet_create $::block "${::prefix}n[incr ::net_index]"]
        $iterm connect $result
      }
    }
  }
  set ::mapped($net) $result
  return $result
}

# A start cell of the same function whose inputs carry the same signals
# already computes a gate of the cone, and is used in its place. Sizes of one
# cell share a function, and nets of one buffer tree carry one signal.
proc signal_root {net} {
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}
proc cell_function {master} {
  regsub {_[0-9]+$} $master {} function
  return $function
}
proc existing_gate {master inputs} {
  lassign $inputs first_pin first_net
  foreach tree_net [tree_nets $first_net] {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if {[cell_function [[$inst getMaster] getName]] ne [cell_function $master]
          || [[$iterm getMTerm] getName] ne $first_pin
          || [lsearch -exact $::new_insts $inst] >= 0} {
        continue
      }
      set same 1
      foreach {pin net} $inputs {
        set other [[$inst findITerm $pin] getNet]
        if {$other eq "NULL" || [signal_root $other] ne [signal_root $net]} {
          set same 0
          break
        }
      }
      if {$same} {
        return $inst
      }
    }
  }
  return ""
}

# Copy the cone gates under the prefix, in order from the registers forward,
# or take the start cell that already computes them
set reused 0
foreach cell $cone {
  set inputs {}
  set outputs {}
  foreach {pin net} $cell_pins($cell) {
    if {[is_output $cell_master($cell) $pin]} {
      lappend outputs $pin $net
    } else {
      lappend inputs $pin [map_net $net]
    }
  }
  set existing [existing_gate $cell_master($cell) $inputs]
  if {$existing ne ""} {
    set usable 1
    foreach {pin net} $outputs {
      if {[[$existing findITerm $pin] getNet] eq "NULL"} {
        set usable 0
      }
    }
    if {$usable} {
      foreach {pin net} $outputs {
        set mapped($net) [[$existing findITerm $pin] getNet]
      }
      incr reused
      continue
    }
  }
  set inst_name($cell) "${prefix}[string trim $cell _]"
  set inst [odb::dbInst_create $block [master_of $cell_master($cell)] $inst_name($cell)]
  if {$inst eq "NULL"} {
    stop_flow "could not create $inst_name($cell)"
  }
  lappend new_insts $inst
  foreach {pin net} $inputs {
    attach [$inst findITerm $pin] $net
  }
}
puts "cones: [expr {[llength $cone] - $reused}] gates copied, $reused found in the start layout"

# Feed each changed register from its new cone and keep its old input net
set old_nets {}
foreach register $changed {
  set inst [$block findInst [db_name $register]]
  set d_pin [$inst findITerm D]
  set new_net [map_net [dict get $cell_pins($register) D]]
  set old [$d_pin getNet]
  if {$old eq $new_net} {
    continue
  }
  if {$old ne "NULL"} {
    $d_pin disconnect
    lappend old_nets [list [$old getName] $register]
    touch $old
  }
  attach $d_pin $new_net
}

# Sweep the gates that nothing reads any more
# Antenna diodes count as no reader, and go with their net. Spare cells are
# marked dont_touch and stay, although nothing reads them.
set swept 0
proc has_reader {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      return 1
    }
  }
  return 0
}
proc sweep_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [has_reader $net]} {
    return
  }
  set driver_inst ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      odb::dbInst_destroy $inst
      incr ::swept
    } elseif {[$iterm isOutputSignal]} {
      set driver_inst $inst
    }
  }
  if {$driver_inst eq "" || [is_boundary [[$driver_inst getMaster] getName]] || [$driver_inst isDoNotTouch]} {
    return
  }
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_reader [$iterm getNet]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend ::removed_names [list [$driver_inst getName] $::sweep_owner]
  odb::dbInst_destroy $driver_inst
  incr ::swept
  unset -nocomplain ::touched($name)
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    set input_net [$::block findNet $input]
    if {$input_net ne "NULL"} {
      touch $input_net
      sweep_net $input
    }
  }
}
set removed_names {}
foreach item $old_nets {
  lassign $item net sweep_owner
  sweep_net $net
}
puts "swept: $swept cells, [llength $removed_names] of them logic"

# Place each new cell at the mean of what it connects to
# Nets of more than place_fanout pins, such as the clock and reset, are left
# out, and the new cells are relaxed toward each other a number of times.
set place_fanout 24
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $::place_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [info exists ::cell_at($other_inst)]} {
        lappend points $::cell_at($other_inst)
      }
    }
  }
  return $points
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    set cell_at($inst) [list $x $y]
  }
}
proc relax {insts rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set points [neighbour_points $inst]
      if {[llength $points] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
      }
      set ::cell_at($inst) [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
  foreach inst $insts {
    if {![info exists ::cell_at($inst)]} {
      stop_flow "new cell [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}$::cell_at($inst)
    $inst setPlacementStatus PLACED
  }
}
relax $new_insts 20

# Hang each new register on a clock leaf, a reset net and a scan enable net
# Each takes the net of its nearest sibling, a register that shares those nets
# in the netlist. A clock leaf takes at most leaf_fanout sinks.
set leaf_fanout 8
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  expr {abs($x - $other_x) + abs($y - $other_y)}
}
set new_sinks {}
foreach register $added {
  set inst [$block findInst [db_name $register]]
  set clock_net [dict get $cell_pins($register) CLK]
  set reset_net [dict get $cell_pins($register) RESET_B]
  set siblings {}
  foreach load $loads($clock_net) {
    lassign $load sibling pin
    if {$pin eq "CLK" && [lsearch -exact $added $sibling] < 0
        && [dict get $cell_pins($sibling) RESET_B] eq $reset_net} {
      set sibling_inst [$block findInst [db_name $sibling]]
      lappend siblings [list $sibling_inst [distance $inst $sibling_inst]]
    }
  }
  set leaf ""
  foreach item [lsort -integer -index 1 $siblings] {
    set sibling_inst [lindex $item 0]
    set net [[$sibling_inst findITerm CLK] getNet]
    if {[$net getITermCount] - 1 < $leaf_fanout} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    stop_flow "no clock leaf of $register has room for another sink"
  }
  set nearest [lindex [lsort -integer -index 1 $siblings] 0 0]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  attach [$inst findITerm RESET_B] [[$nearest findITerm RESET_B] getNet]
  attach [$inst findITerm SCE] [[$nearest findITerm SCE] getNet]
  lappend new_sinks [$inst getName]
  puts "clock: [$inst getName] on [$leaf getName] ([expr {[$leaf getITermCount] - 1}] sinks), reset and scan enable as [$nearest getName]"
}

# Move each new register beside its clock leaf and let its cone follow
# The registers hold configuration, whose paths have several ns to spare, so
# a short clock wire, which keeps the tree's insertion delay and skew, counts
# for more than a short data wire.
set new_registers [lmap register $added { $block findInst [db_name $register] }]
foreach inst $new_registers {
  set source [[[$inst findITerm CLK] getNet] getFirstOutput]
  set cell_at($inst) [[$source getInst] getLocation]
  $inst setLocation {*}$cell_at($inst)
}
set cone_insts {}
foreach inst $new_insts {
  if {[lsearch -exact $new_registers $inst] < 0} {
    lappend cone_insts $inst
  }
}
relax $cone_insts 20

# Join the new registers to the scan chain of their nearest sibling
# They go in after the chain's flop nearest to their centre, in order of
# distance, so the chain stays in one clock domain and its detour short.
set chain_rows {}
set chain_file [open [file dirname $start_db]/scan_chains.tsv r]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $chain_file
if {[llength $added] > 0} {
  set sum_x 0
  set sum_y 0
  foreach register $added {
    lassign [[$block findInst [db_name $register]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $added]}]
  set centre_y [expr {$sum_y / [llength $added]}]
  set sibling_name [[lindex [lsort -integer -index 1 $siblings] 0 0] getName]
  set sibling_row [lsearch -inline -exact -index 3 $chain_rows $sibling_name]
  if {$sibling_row eq ""} {
    stop_flow "sibling $sibling_name is on no scan chain"
  }
  set sibling_chain [lindex $sibling_row 0]
  set best ""
  set best_distance 0
  foreach row $chain_rows {
    lassign $row chain clock position name
    if {$chain ne $sibling_chain} {
      continue
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $row
      set best_distance $d
    }
  }
  lassign $best chain clock position name
  set previous_inst [$block findInst $name]
  set next_row ""
  foreach row $chain_rows {
    if {[lindex $row 0] eq $chain && [lindex $row 2] == $position + 1} {
      set next_row $row
    }
  }

  # Order the new flops by distance from the chain flop they follow
  set remaining [lmap register $added { $block findInst [db_name $register] }]
  set order {}
  set here $previous_inst
  while {[llength $remaining]} {
    set remaining [lsort -command [list apply {{from a b} {expr {[distance $from $a] - [distance $from $b]}}} $here] $remaining]
    set here [lindex $remaining 0]
    lappend order $here
    set remaining [lrange $remaining 1 end]
  }

  # Splice them in
  set previous_net [[$previous_inst findITerm Q] getNet]
  touch $previous_net
  foreach inst $order {
    attach [$inst findITerm SCD] $previous_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "${prefix}n[incr net_index]"]
    }
    set previous_net [$q getNet]
    touch $previous_net
  }
  if {$next_row ne ""} {
    set next_inst [$block findInst [lindex $next_row 3]]
    set scan_input [$next_inst findITerm SCD]
    $scan_input disconnect
    attach $scan_input $previous_net
  } else {
    stop_flow "the new flops would end chain $chain; splice them before its last flop"
  }

  # Write the chains as they now stand
  set chain_out [open $layout_dir/scan_chains.tsv w]
  puts $chain_out $header
  foreach row $chain_rows {
    lassign $row row_chain row_clock row_position row_name
    if {$row_chain == $chain && $row_position > $position} {
      incr row_position [llength $order]
    }
    puts $chain_out [join [list $row_chain $row_clock $row_position $row_name] "\t"]
    if {$row_chain == $chain && $row_position == $position} {
      set offset 1
      foreach inst $order {
        puts $chain_out [join [list $chain $clock [expr {$position + $offset}] [$inst getName]] "\t"]
        incr offset
      }
    }
  }
  close $chain_out
  puts "scan: [llength $order] flops into chain $chain after $name (position $position)"
}

# Spread the new loads over the buffer tree of each signal
# A signal that the layout already buffers has copies on every net of its
# buffer tree. A new load that would take a net past the kit's fanout limit
# moves to the nearest net of the same tree that has room.
set fanout_limit 8
proc sink_count {net} {
  expr {[$net getITermCount] - ([$net getFirstOutput] eq "NULL" ? 0 : 1)}
}
# Where every net of the tree is full, a new buffer on the nearest net takes
# the load, with the one old load nearest to it, so that net keeps its count.
set buffer_index 0
proc branch_buffer {inst nets} {
  set leaf ""
  foreach candidate $nets {
    set d [distance $inst [[$candidate getFirstOutput] getInst]]
    if {$leaf eq "" || $d < $leaf_distance} {
      set leaf $candidate
      set leaf_distance $d
    }
  }
  set name "${::prefix}buf[incr ::buffer_index]"
  set buffer [odb::dbInst_create $::block [master_of $::branch_buffer_cell] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  set output [odb::dbNet_create $::block "${::prefix}n[incr ::net_index]"]
  [$buffer findITerm X] connect $output
  set moved ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $::new_insts [$iterm getInst]] < 0
        && [lsearch -exact $::new_loads $iterm] < 0} {
      set d [distance $buffer [$iterm getInst]]
      if {$moved eq "" || $d < $moved_distance} {
        set moved $iterm
        set moved_distance $d
      }
    }
  }
  if {$moved eq ""} {
    stop_flow "[$leaf getName] has no old load to hand to a new buffer"
  }
  $moved disconnect
  $moved connect $output
  [$buffer findITerm A] connect $leaf
  touch $leaf
  touch $output
  puts "loads: $name on [$leaf getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
  return $output
}
set branch_buffer_cell sg13g2_buf_2

# Keep new loads off the nets that lead to an output port
# An output port's path from its register passes through buffers and delay
# cells alone, and a new load far along its net would slow the port. Such a
# net gets one new buffer beside its driver, and the new loads go behind it.
proc drives_output {net depth} {
  if {[$net getBTermCount] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL" && [drives_output $output [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
array set port_buffer {}
set isolated 0
foreach iterm $new_loads {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"
      || [lsearch -exact $new_insts [[$net getFirstOutput] getInst]] >= 0 || ![drives_output $net 3]} {
    continue
  }
  set name [$net getName]
  if {![info exists port_buffer($name)]} {
    set source [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [master_of $branch_buffer_cell] "${prefix}buf[incr buffer_index]"]
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    set output [odb::dbNet_create $block "${prefix}n[incr net_index]"]
    [$buffer findITerm X] connect $output
    attach [$buffer findITerm A] $net
    set port_buffer($name) $output
    touch $output
    puts "loads: [$buffer getName] keeps the new loads off $name, which leads to an output port"
  }
  $iterm disconnect
  $iterm connect $port_buffer($name)
  incr isolated
}
puts "loads: $isolated new loads kept off [array size port_buffer] nets that lead to output ports"

set spread 0
foreach iterm $new_loads {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [sink_count $net] <= $fanout_limit} {
    continue
  }

  # The nets below the load's own cell are never candidates, or a buffer of
  # the tree could end up driving its own input.
  set best ""
  foreach candidate [tree_nets $net $inst] {
    if {$candidate eq $net || [sink_count $candidate] >= $fanout_limit} {
      continue
    }
    set d [distance $inst [[$candidate getFirstOutput] getInst]]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq ""} {
    set best [branch_buffer $inst [tree_nets $net $inst]]
  }
  $iterm disconnect
  $iterm connect $best
  touch $best
  incr spread
}
puts "loads: $spread new loads moved within their buffer trees"

# Legalize the new cells with every start cell locked
set status_list {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend status_list $inst [$inst getPlacementStatus]
    if {[$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach {inst status} $status_list {
  $inst setPlacementStatus $status
}
check_placement
global_connect
set moved 0
foreach inst $new_insts {
  if {![info exists cell_at($inst)]} {
    continue
  }
  lassign $cell_at($inst) x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "placed: %d new cells, moved at most %.1f um by legalization" [llength $new_insts] [$block dbuToMicrons $moved]]

# Drop the wires of every touched net and route them again
set rerouted 0
foreach name [array names touched] {
  set net $touched($name)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets: $rerouted to route"
global_route -end_incremental
estimate_parasitics -global_routing
puts "after global route:"
report_corner_slacks
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/eco_route_drc.rpt -verbose 1

# Repair antennas on the new wires
set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
if {$antennas} {
  repair_antennas $antenna_diode
  global_connect
  detailed_placement
  detailed_route -output_drc $layout_dir/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
}
puts "antenna violations: $antennas"

# Fill again and check
filler_placement $fill_cells
global_connect
check_placement
check_supplies
set drc [count_drc $layout_dir/eco_check.rpt]
puts "router violations: $drc"

# Record what changed
set record [open $layout_dir/eco_cells.tsv w]
puts $record "change\tcell\tmaster"
foreach inst $new_insts {
  puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach item $removed_names {
  lassign $item name owner
  puts $record "removed\t$name\t$owner"
}
foreach name $new_sinks {
  puts $record "clock_sink\t$name\t"
}
close $record
puts "change: [llength $new_insts] cells added, [llength $removed_names] removed, $rerouted nets rerouted"
if {$drc || $antennas} {
  stop_flow "the change left $drc router and $antennas antenna violations"
}
save_stage 18_functional_eco 1
