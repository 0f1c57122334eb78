# Reset-domain crossing check

source flow/settings.tcl
source flow/common.tcl
set netlist_file [expr {[info exists ::env(RESET_NETLIST)] ? $::env(RESET_NETLIST) : $netlist}]
set design_top [expr {[info exists ::env(RESET_TOP)] ? $::env(RESET_TOP) : $top}]
set reset_ports [expr {[info exists ::env(RESET_PORTS)] ? $::env(RESET_PORTS) : {rst_n cfg_rst_n}}]
set allowed_file [expr {[info exists ::env(RESET_ALLOWED)] ? $::env(RESET_ALLOWED) : "scripts/reset_crossings_allowed.tcl"}]
set functional_mode {test_mode 0 scan_en 0}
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

# Read the netlist and the allowed crossings
foreach file [list $netlist_file $allowed_file] {
  if {![file exists $file]} {
    stop_flow "$file not found"
  }
}
source $allowed_file
if {![info exists allowed_crossings] || [llength $allowed_crossings] == 0} {
  stop_flow "$allowed_file sets no allowed_crossings"
}
foreach entry $allowed_crossings {
  if {[llength $entry] != 3 || [string trim [lindex $entry 2]] eq ""} {
    stop_flow "allowed crossing without a port, pattern and reason: $entry"
  }
}
puts "reading $netlist_file"
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_kit_timing
read_verilog $netlist_file
link_design $design_top

# Hold the functional mode
foreach {port value} $functional_mode {
  if {[llength [get_ports -quiet $port]] != 1} {
    stop_flow "no port $port for the functional mode"
  }
  set_case_analysis $value [get_ports $port]
}
puts "functional mode: [join [lmap {port value} $functional_mode {string cat $port=$value}] {, }]"

# Sort the sequential pins and cells
foreach pin [all_registers -async_pins] {
  set async_pin([get_full_name $pin]) 1
}
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name $pin]) 1
}
foreach inst [all_registers -cells] {
  set register([get_full_name $inst]) 1
}
foreach inst [all_registers -cells -level_sensitive] {
  set latch([get_full_name $inst]) 1
}
puts "[array size register] registers and macros, [array size async_pin] asynchronous set or clear pins"
if {[array size async_pin] == 0} {
  stop_flow "no register has an asynchronous set or clear pin"
}

# Classify a pin at which a walk ends
proc endpoint_kind {pin sources} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [expr {[dict exists $sources $name] ? "source" : "port"}]
  }
  set inst [get_property $pin instance]
  set inst_name [get_full_name $inst]
  if {[get_property $pin direction] ne "input"} {
    if {[dict exists $sources $name]} {
      return source
    }
    stop_flow "the walk ended on the output $name"
  }
  if {[info exists ::async_pin($name)]} {
    return async
  }
  if {[get_property $inst is_clock_gate]} {
    return [expr {[info exists ::clock_pin($name)] ? "gate_clock" : "gate_enable"}]
  }
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    return memory
  }
  if {[info exists ::register($inst_name)]} {
    if {[info exists ::clock_pin($name)]} {
      return [expr {[info exists ::latch($inst_name)] ? "latch_enable" : "clock"}]
    }
    return data
  }

  # A logic input ends the walk only where a constant of the mode disables it
  with_output_to_variable text { report_edges -from $pin }
  set arcs [regexp -all -line {^\s*[\^v] -> [\^v] } $text]
  set disabled [regexp -all -line {^\s*[\^v] -> [\^v] .*disabled\s*$} $text]
  if {$arcs > 0 && $arcs == $disabled && [string match "*Disabled by constant*" $text]} {
    return blocked
  }
  stop_flow "the walk ended on $name, which no constant disables"
}

# Registers clocked through a clock gate, through any gate behind it
proc gated_registers {gate} {
  set gate_name [get_full_name $gate]
  if {[info exists ::gated($gate_name)]} {
    return $::gated($gate_name)
  }
  set found {}
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {![info exists ::clock_pin($name)]} {
      continue
    }
    set inst [get_property $pin instance]
    if {[get_property $inst is_clock_gate]} {
      lappend found {*}[gated_registers $inst]
    } else {
      lappend found [get_full_name $inst]
    }
  }
  set ::gated($gate_name) $found
  return $found
}

# Check that a receiving cell is held by the same reset
proc in_domain {kind inst domain} {
  switch $kind {
    data - clock - latch_enable {
      return [dict exists $domain [get_full_name $inst]]
    }
    gate_enable - gate_clock {
      set clocked [gated_registers $inst]
      if {[llength $clocked] == 0} {
        return 0
      }
      foreach name $clocked {
        if {![dict exists $domain $name]} {
          return 0
        }
      }
      return 1
    }
    default {
      return 0
    }
  }
}

# Trace each reset through clear arcs and logic
# The walk over logic stops at clear pins, so each register whose clear pin
# is reached starts a new wave from its outputs. Pins that the port reaches
# before any clear arc are asynchronous inputs, which the sign-off crossing
# check judges, so they are listed here but not judged.
set traced 0
set used [dict create]
foreach port $reset_ports {
  if {[llength [get_ports -quiet $port]] != 1} {
    judge 0 "$port: no such port in $design_top"
    continue
  }
  set domain [dict create]
  set direct [dict create]
  set reached [dict create]
  set outputs 0
  set sources [dict create $port [get_ports $port]]
  set wave 0
  set waves 0
  while {[dict size $sources] > 0} {
    set found [dict create]
    foreach pin [get_fanout -from [dict values $sources] -endpoints_only -trace_arcs enabled] {
      set name [get_full_name $pin]
      set kind [endpoint_kind $pin $sources]
      switch $kind {
        source - blocked {
        }
        port {
          incr outputs
        }
        async {
          set inst [get_property $pin instance]
          if {![dict exists $domain [get_full_name $inst]]} {
            dict set domain [get_full_name $inst] $wave
            dict set found [get_full_name $inst] $inst
          }
        }
        default {
          if {$wave == 0} {
            dict set direct $name $kind
          } else {
            dict set reached $name [list $kind $pin]
          }
        }
      }
    }
    puts "$port: wave $wave, [dict size $found] registers cleared"
    if {[dict size $found] > 0} {
      incr waves
    }

    # Start the next wave at the outputs of the registers just found
    set sources [dict create]
    foreach inst [dict values $found] {
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        dict set sources [get_full_name $pin] $pin
      }
    }
    incr wave
  }

  # Judge every pin reached through a clear arc
  set allowed 0
  set refused 0
  set same 0
  foreach name [lsort [dict keys $reached]] {
    lassign [dict get $reached $name] kind pin
    set receiver [get_property $pin instance]
    if {[in_domain $kind $receiver $domain]} {
      incr same
      continue
    }
    set inst [get_full_name $receiver]
    set cell [get_property $receiver ref_name]

    # Name the cleared registers behind the crossing
    set behind {}
    foreach source [get_fanin -to $pin -trace_arcs enabled] {
      if {![get_property $source is_port] && [get_property $source direction] eq "output"} {
        set source_inst [get_full_name [get_property $source instance]]
        if {[dict exists $domain $source_inst]} {
          lappend behind $source_inst
        }
      }
    }
    set behind [lsort -unique $behind]
    set shown [lrange $behind 0 2]
    if {[llength $behind] > 3} {
      lappend shown "and [expr {[llength $behind] - 3}] more"
    }

    # Look the crossing up in the allowed list
    set verdict "NOT ALLOWED"
    set index 0
    foreach entry $allowed_crossings {
      lassign $entry entry_port pattern
      if {$entry_port eq $port && [string match $pattern $inst]} {
        set verdict "allowed by $pattern"
        dict incr used $index
        break
      }
      incr index
    }
    if {$verdict eq "NOT ALLOWED"} {
      incr refused
    } else {
      incr allowed
    }
    puts "crossing $port $name $cell $kind from [join $shown {, }]: $verdict"
  }
  foreach name [lsort [dict keys $direct]] {
    puts "direct $port $name [dict get $direct $name]"
  }

  # Sum up the port
  puts "$port: [dict size $domain] registers cleared, found in $waves waves"
  puts "$port: [dict size $reached] pins reached through clear arcs, $same in the domain,\
    [expr {$allowed + $refused}] crossings ($allowed allowed, $refused not allowed)"
  puts "$port: [dict size $direct] pins taken straight from the port, left to the sign-off crossing check"
  puts "$port: $outputs output ports reached, not judged here"
  judge [expr {[dict size $domain] + [dict size $direct] > 0}] "$port reaches [dict size $domain] clear pins and [dict size $direct] other pins"
  judge [expr {$refused == 0}] "$port: $refused crossings outside the allowed list"
  incr traced [dict size $reached]
}

# Check that some walk went on through a clear arc
judge [expr {$traced > 0}] "$traced pins reached through clear arcs"

# Report allowed crossings that matched nothing
set index 0
foreach entry $allowed_crossings {
  lassign $entry entry_port pattern
  if {![dict exists $used $index]} {
    judge 0 "allowed crossing of $entry_port at $pattern matches nothing"
  } else {
    puts "allowed: [dict get $used $index] crossings of $entry_port at $pattern"
  }
  incr index
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
