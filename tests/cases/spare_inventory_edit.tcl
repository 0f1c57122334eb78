# Edited copy of the spare-cell layout

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Apply each edit of the list in turn
foreach step [split $::env(SPARE_EDIT) ";"] {
  set arguments [lassign [string trim $step] edit]

  # Take out every cell of one cluster
  if {$edit eq "remove"} {
    lassign $arguments cluster
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match "${cluster}_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    foreach net [$block getNets] {
      if {[string match "${cluster}_*" [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    puts "edit: $removed cells of $cluster taken out"
    continue
  }

  # Wire one spare's output into a design net
  if {$edit eq "connect"} {
    lassign $arguments cluster
    set spare [$block findInst ${cluster}_nand2_0]
    if {$spare eq "NULL"} {
      puts "ERROR: ${cluster}_nand2_0 not found"
      exit 1
    }
    set load ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![string match spare_* [$inst getName]]} {
        set load [$inst findITerm A]
        break
      }
    }
    set net [odb::dbNet_create $block edit_spare_output]
    $load disconnect
    $load connect $net
    [$spare findITerm Y] connect $net
    puts "edit: ${cluster}_nand2_0 now drives [[$load getInst] getName]/A"
    continue
  }

  # Take every spare clock gate off its clock
  if {$edit eq "unclock"} {
    set gates 0
    foreach inst [$block getInsts] {
      if {[string match spare_c*_slgcp_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        incr gates
      }
    }
    if {!$gates} {
      puts "ERROR: no spare clock gate found"
      exit 1
    }
    puts "edit: $gates spare clock gates taken off their clock"
    continue
  }

  # Move the pins of a patch list onto its nets, without routing
  if {$edit eq "patch"} {
    lassign $arguments patch_file
    set patch [open $patch_file r]
    set moved 0
    set created 0
    while {[gets $patch line] >= 0} {
      lassign [split $line "\t"] instance pin net_name
      if {[string match "#*" $line] || $pin eq "" || $instance eq "instance"} {
        continue
      }
      set inst [$block findInst $instance]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {$iterm eq "NULL"} {
        puts "ERROR: $instance/$pin of $patch_file not found"
        exit 1
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
      }
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    close $patch
    puts "edit: $moved pins moved by $patch_file, $created nets made"
    continue
  }

  # Lay a wire of another net over one pin
  # A blockage over the pin does not stop the router from entering it, so
  # Metal1 is drawn over the pin and Metal2 over a margin around it.
  if {$edit eq "cover"} {
    lassign $arguments instance pin
    set inst [$block findInst $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      puts "ERROR: $instance/$pin not found"
      exit 1
    }
    set box [$iterm getBBox]
    set margin [$block micronsToDbu 0.5]
    set cover [odb::dbNet_create $block edit_cover]
    set wire [odb::dbSWire_create $cover ROUTED]
    odb::dbSBox_create $wire [$tech findLayer Metal1] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    odb::dbSBox_create $wire [$tech findLayer Metal2] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
    $cover setSpecial
    puts "edit: $instance/$pin covered by a wire of edit_cover"
    continue
  }

  puts "ERROR: unknown edit $edit"
  exit 1
}
write_def $::env(EDITED_DEF)
