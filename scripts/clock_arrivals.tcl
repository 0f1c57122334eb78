# Clock arrival check

source flow/settings.tcl
source flow/common.tcl
source flow/back_end.tcl
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$layout_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$layout_dir/clock_arrivals.spef"}]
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

# Find the clk sinks: register clock pins and SRAM clock pins, without the clock gates
set sinks {}
set sram_sinks 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[string match sg13g2_*lgcp_* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    incr sram_sinks
  }
  lappend sinks $pin
}
puts "[llength $sinks] clk sinks, $sram_sinks of them SRAM clock pins"
set sram_count [expr {[llength $srams] / 3}]
judge [expr {$sram_sinks == $sram_count}] "every SRAM clock pin is a sink of clk ($sram_sinks of $sram_count)"

# Find the registers on the sample input, stream and status paths
set port_cells {}
foreach pin [get_fanout -from [get_ports {in_*}] -endpoints_only -flat] {
  lappend port_cells [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [get_ports {eq_* sts_*}] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    lappend port_cells [get_full_name [$pin instance]]
  }
}
foreach name [lsort -unique $port_cells] {
  set port_register($name) 1
}
puts "[array size port_register] registers on the in_*, eq_* and sts_* paths"

# Find each SRAM's read registers, where the SRAM clocks are advanced
array set read_clock_pins {}
if {$sram_clock_advance > 0} {
  foreach inst [macro_instances] {
    set name [$inst getName]
    set read_clock_pins($name) {}
    foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      set register [sta::sta_to_db_inst [$pin instance]]
      if {[[$register getMaster] isSequential]} {
        foreach iterm [$register getITerms] {
          if {[$iterm isClocked]} {
            lappend read_clock_pins($name) [get_pins [$register getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
    }
    puts "$name: [llength $read_clock_pins($name)] read registers"
  }
}

# Take the midpoint of the early and late arrival of the rising clock edge
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  list $early $late
}

# Measure every corner
puts [format "%-5s %9s %8s %8s %8s %8s" corner insertion earliest latest skew "port gap"]
foreach corner $corner_names {
  set late_worst -1.0
  set middles {}
  array unset middle
  foreach pin $sinks {
    set times [arrival $pin $corner]
    if {![llength $times]} {
      judge 0 "$corner: no rising clk arrival at [get_full_name $pin]"
      continue
    }
    lassign $times early late
    if {$late > $late_worst} {
      set late_worst $late
      set latest_pin [get_full_name $pin]
    }
    set middle($pin) [expr {($early + $late) / 2}]
    lappend middles $middle($pin)
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set earliest [tcl::mathfunc::min {*}$middles]
  set latest [tcl::mathfunc::max {*}$middles]
  set gap 0.0
  set gap_pin none
  foreach pin $sinks {
    if {[info exists port_register([get_full_name [$pin instance]])] && [info exists middle($pin)]} {
      set offset [expr {abs($middle($pin) - $mean)}]
      if {$offset > $gap} {
        set gap $offset
        set gap_pin [get_full_name $pin]
      }
    }
  }
  puts [format "%-5s %9.3f %8.3f %8.3f %8.3f %8.3f" $corner $late_worst $earliest $latest [expr {$latest - $earliest}] $gap]
  judge [expr {$late_worst <= $insertion_delay_limit}] \
    [format "%s: insertion delay %.3f ns at %s (limit %.1f ns)" $corner $late_worst $latest_pin $insertion_delay_limit]
  judge [expr {$latest - $earliest <= $clock_skew_limit}] \
    [format "%s: skew %.3f ns (limit %.1f ns)" $corner [expr {$latest - $earliest}] $clock_skew_limit]
  judge [expr {$gap <= $port_register_window}] \
    [format "%s: port registers within %.3f ns of the mean %.3f ns, widest at %s (limit %.2f ns)" \
      $corner $gap $mean $gap_pin $port_register_window]
  lassign [dict get $mean_arrival_bands $corner] low high
  if {$routed} {
    set judged $mean
    set basis extracted
  } else {
    set excess [dict get $mean_arrival_estimate_excess $corner]
    set judged [expr {$mean - $excess}]
    set basis [format "estimate %.3f ns less %.2f ns" $mean $excess]
  }
  judge [expr {$judged >= $low && $judged <= $high}] \
    [format "%s: mean arrival %.3f ns, %s (band %.2f to %.2f ns)" $corner $judged $basis $low $high]

  # Each SRAM clock ahead of its read registers, judged at the slow corner
  foreach name [lsort [array names read_clock_pins]] {
    set times {}
    foreach pin $read_clock_pins($name) {
      if {[info exists middle($pin)]} {
        lappend times $middle($pin)
      }
    }
    set sram_pin [get_pins $name/A_CLK]
    if {![llength $times] || ![info exists middle($sram_pin)]} {
      judge 0 "$corner: no clk arrival at $name or its read registers"
      continue
    }
    set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set advance [expr {$registers - $middle($sram_pin)}]
    set text [format "%s: %s clock %.3f ns ahead of its %d read registers (%.3f against %.3f ns)" \
      $corner $name $advance [llength $times] $middle($sram_pin) $registers]
    if {$corner eq "slow"} {
      lassign $sram_clock_advance_band advance_low advance_high
      judge [expr {$advance >= $advance_low && $advance <= $advance_high}] \
        [format "%s (band %.2f to %.2f ns)" $text $advance_low $advance_high]
    } else {
      puts $text
    }
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
