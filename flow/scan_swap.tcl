# Scan flop swap

source flow/settings.tcl
source flow/common.tcl
open_stage 3_pins
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  stop_flow "scan_en has no net"
}
set scan_enable [$scan_enable_port getNet]

# Swap every flip-flop for the scan flop of the same name
# Until the chains are stitched, each scan input takes the flop's own output.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] eq $scan_flop} {
    continue
  }
  if {[string match sg13g2_*lgcp_1 [$master getName]]} {
    continue
  }
  if {![regexp {^sg13g2_dfrbpq?_[12]$} [$master getName]]} {
    stop_flow "[$inst getName] is a [$master getName], which has no scan twin here"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      stop_flow "$name uses pin $pin, which $scan_flop does not have"
    }
    $iterm connect $net
  }
  if {![dict exists $nets Q]} {
    [$scan findITerm Q] connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan findITerm SCD] connect [[$scan findITerm Q] getNet]
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "$swapped flip-flops swapped for $scan_flop"

# Check that no other flip-flop is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master getName] ne $scan_flop \
      && ![string match sg13g2_*lgcp_1 [$master getName]]} {
    stop_flow "[$inst getName] is still a [$master getName]"
  }
}
puts "scan_en reaches [$scan_enable getITermCount] pins"

save_stage 4_scan_swap
