# Units and placement regions
#
# A unit is a module instance under the top: the first level of a cell's name,
# with the field-sync phases (u_field_sync.g_phase[N]) counted apart, since
# each phase is about as large as a whole unit elsewhere. Registers, clock
# gates, SRAM wrappers and the few named cells carry their unit in their
# names. Synthesis names the other cells by number, so each of those takes
# the unit of the nearest named cell that it feeds: a breadth-first walk back
# from the inputs of every named cell, all at once, gives each unnamed cell
# to the first walk that reaches it. Cells that feed only output ports take
# the unit "ports"; cells that feed nothing named take the unit of the named
# cells that drive them, by the same walk forward, and else "other".

proc unit_of_name {name} {
  if {[regexp {^u_field_sync\.g_phase\\?\[([0-9]+)\\?\]} $name -> phase]} {
    return "u_field_sync.g_phase\[$phase\]"
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Return a dict of unit by cell name, over every cell but the SRAMs' own
proc cell_units {} {
  set block [ord::get_db_block]
  set owner [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      dict set owner [$inst getName] $unit
      lappend queue $inst $unit
    }
  }
  # Output ports start walks of their own
  set port_starts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend port_starts [$bterm getNet]
    }
  }

  # Walk back from the inputs of each owned cell, layer by layer
  set front $queue
  set nets_first $port_starts
  while {[llength $front] || [llength $nets_first]} {
    set next {}
    foreach net $nets_first {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {![dict exists $owner [$cell getName]] && ![[$cell getMaster] isBlock]} {
        dict set owner [$cell getName] ports
        lappend next $cell ports
      }
    }
    set nets_first {}
    foreach {inst unit} $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set cell [$driver getInst]
        if {[dict exists $owner [$cell getName]] || [[$cell getMaster] isBlock]} {
          continue
        }
        dict set owner [$cell getName] $unit
        lappend next $cell $unit
      }
    }
    set front $next
  }

  # Cells that feed nothing owned follow what drives them
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $owner [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $owner [[$driver getInst] getName]]} {
          dict set owner [$inst getName] [dict get $owner [[$driver getInst] getName]]
          set changed 1
          break
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $owner [$inst getName]] && ![[$inst getMaster] isBlock]} {
      dict set owner [$inst getName] other
    }
  }
  return $owner
}

# Add up the cell area of each unit, SRAMs apart
proc unit_areas {owner} {
  set block [ord::get_db_block]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
    set unit [dict get $owner [$inst getName]]
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
  }
  return $areas
}

# The standard-cell regions, found from the SRAMs: the west region from the
# core's west edge to the west column's halo, and the channel east of it,
# between the read bands of the two SRAM rows. Returns name and box in um.
proc standard_cell_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x1 [$block dbuToMicrons [$core xMin]]
  set core_y1 [$block dbuToMicrons [$core yMin]]
  set core_x2 [$block dbuToMicrons [$core xMax]]
  set core_y2 [$block dbuToMicrons [$core yMax]]
  set west_end [west_half_end]
  set channel_y1 $core_y1
  set channel_y2 $core_y2
  set middle [expr {($core_y1 + $core_y2) / 2}]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$block dbuToMicrons [$box yMax]] < $middle} {
      set channel_y1 [expr {max($channel_y1, [$block dbuToMicrons [$box yMax]])}]
    } else {
      set channel_y2 [expr {min($channel_y2, [$block dbuToMicrons [$box yMin]])}]
    }
  }
  set band [expr {$::macro_halo + $::read_band}]
  return [list \
    west    [list $core_x1 $core_y1 $west_end $core_y2] \
    channel [list $west_end [expr {$channel_y1 + $band}] $core_x2 [expr {$channel_y2 - $band}]]]
}

# Fence each unit into the region that unit_regions gives it, for global
# placement. Cells already in a group (the read bands) stay there. Returns
# the groups made, which release_unit_fences takes away again.
proc fence_units {owner} {
  set block [ord::get_db_block]
  set groups {}
  set regions [standard_cell_regions]
  set region_of [dict create]
  dict for {region units} $::unit_regions {
    foreach unit $units {
      dict set region_of $unit $region
    }
  }
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block ${name}_units]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$block micronsToDbu $x1] [$block micronsToDbu $y1] \
      [$block micronsToDbu $x2] [$block micronsToDbu $y2]
    set group($name) [odb::dbGroup_create $region ${name}_units]
    set area($name) 0.0
    set count($name) 0
    lappend groups $group($name)
  }
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set unit [dict get $owner [$inst getName]]
    if {![dict exists $region_of $unit]} {
      lappend missing $unit
      continue
    }
    set name [dict get $region_of $unit]
    $group($name) addInst $inst
    set area($name) [expr {$area($name) + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
    incr count($name)
  }
  if {[llength $missing]} {
    stop_flow "units without a region: [lsort -unique $missing]"
  }
  dict for {name box} $regions {
    lassign $box x1 y1 x2 y2
    puts [format "region %s: %.2f %.2f %.2f %.2f um, %d cells, %.0f um2 fenced" $name $x1 $y1 $x2 $y2 \
      $count($name) $area($name)]
  }
  return $groups
}

proc release_unit_fences {groups} {
  foreach group $groups {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
