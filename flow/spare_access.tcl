# Access to open spare pins

# Block Metal2 over every open output pin of the spare cells, so that the
# router lays no wire over the way into them. Each obstruction belongs to
# its spare, which is how release_spare_outputs finds it again.
proc block_spare_outputs {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer Metal2]
  set margin [$block micronsToDbu $::spare_access_margin]
  set pins 0
  set boxes 0
  foreach inst [$block getInsts] {
    if {![string match "${::spare_prefix}*" [$inst getName]]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      incr pins
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          $transform apply $box
          odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $inst
          incr boxes
        }
      }
    }
  }
  puts "access: Metal2 blocked over $pins open spare output pins ($boxes shapes)"
}

proc release_spare_outputs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set inst [$obstruction getInstance]
    if {$inst ne "NULL" && [string match "${::spare_prefix}*" [$inst getName]]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "access: $removed Metal2 obstructions over open spare pins taken away"
}

