# Edited copy of the spare-cell layout

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
lassign $::env(SPARE_EDIT) edit cluster

# Take out every cell of one cluster
if {$edit eq "remove"} {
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
}

# Wire one spare's output into a design net
if {$edit eq "connect"} {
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
}
write_def $::env(EDITED_DEF)
