# SRAM placement

source flow/settings.tcl
source flow/common.tcl
open_stage 1_floorplan
set block [ord::get_db_block]

# Find the edge that carries the SRAM pins
set master [[ord::get_db] findMaster $sram_master]
set pin_low 0
set pin_high 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    incr pin_low
  } elseif {[$box yMax] == [$master getHeight]} {
    incr pin_high
  } else {
    stop_flow "$sram_master pin [$mterm getName] is on neither long edge"
  }
}
if {$pin_low && $pin_high} {
  stop_flow "$sram_master has pins on both long edges"
}

# Turn the pin edges toward the central channel
if {$pin_low} {
  puts "$sram_master pins are on its lower edge"
  set orient(north) R0
  set orient(south) MX
} else {
  puts "$sram_master pins are on its upper edge"
  set orient(north) MX
  set orient(south) R0
}

# Place the two columns flush with the core edges
set core [$block getCoreArea]
set core_x1 [$block dbuToMicrons [$core xMin]]
set core_y1 [$block dbuToMicrons [$core yMin]]
set core_x2 [$block dbuToMicrons [$core xMax]]
set core_y2 [$block dbuToMicrons [$core yMax]]
set sram_width [$block dbuToMicrons [$master getWidth]]
set sram_height [$block dbuToMicrons [$master getHeight]]
set column_x(east) [expr {$core_x2 - $sram_width}]
set column_x(west) [expr {$column_x(east) - $column_gap - $sram_width}]

# Move each column in to the site grid, where the settings ask it
# A macro whose origin lies between sites leaves its pins out of phase with
# the routing tracks.
if {$macro_site_grid} {
  set site_width [$block dbuToMicrons [[[lindex [[ord::get_db] getLibs] 0] findSite $site] getWidth]]
  foreach column {east west} {
    set sites [expr {floor(($column_x($column) - $core_x1) / $site_width + 1e-6)}]
    set column_x($column) [expr {$core_x1 + $sites * $site_width}]
  }
}
set row_y(north) [expr {$core_y2 - $sram_height}]
set row_y(south) $core_y1

foreach {name column row} $srams {
  set inst [sram_instance $name]
  set sram($name) $inst
  set location [list [format %.3f $column_x($column)] [format %.3f $row_y($row)]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient($row) -exact
  $inst setPlacementStatus FIRM
  puts [format "%-24s %-3s at %.3f %.3f" [$inst getName] $orient($row) $column_x($column) $row_y($row)]
}
check_macros

# Cut the rows inside the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give every tie load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Fence the read registers and ties beyond the halo on each pin edge
foreach {name column row} $srams {
  set inst $sram($name)
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  if {$row eq "north"} {
    set y2 [expr {[$box yMin] - [$block micronsToDbu $macro_halo]}]
    set y1 [expr {$y2 - [$block micronsToDbu $read_band]}]
  } else {
    set y1 [expr {[$box yMax] + [$block micronsToDbu $macro_halo]}]
    set y2 [expr {$y1 + [$block micronsToDbu $read_band]}]
  }
  set region [odb::dbRegion_create $block ${name}_read]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region ${name}_read]

  set registers 0
  set ties 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match A_DOUT* $pin]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell ne $inst && [[$load getMTerm] getName] eq "D" && [[$cell getMaster] isSequential]} {
          $group addInst $cell
          incr registers
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        $group addInst [$driver getInst]
        incr ties
      }
    }
  }
  puts "$name: $registers read registers and $ties ties fenced at the pin edge"
}

save_stage 2_macros
