# Cell area of each unit in a synthesized netlist
#
# Reads UNIT_NETLIST (the synthesized netlist) and prints each unit's cell
# count and area, as flow/regions.tcl assigns cells to units, and with
# UNIT_REGIONS set, the area that each region of the settings' unit_regions
# would take and its share of the standard-cell area.

source flow/settings.tcl
source flow/common.tcl
source flow/regions.tcl
set_thread_count $thread_count
if {![info exists ::env(UNIT_NETLIST)] || ![file exists $::env(UNIT_NETLIST)]} {
  puts "ERROR: UNIT_NETLIST is not set or not found"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(UNIT_NETLIST)
link_design $top
set block [ord::get_db_block]
set owner [cell_units]
set areas [unit_areas $owner]
set total 0.0
dict for {unit area} $areas {
  set total [expr {$total + $area}]
}
set counts [dict create]
dict for {cell unit} $owner {
  dict incr counts $unit
}
puts [format "%-28s %7s %12s %6s" unit cells "area um2" share]
foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $areas] {
  puts [format "unit %-23s %7d %12.0f %5.1f%%" $unit [dict get $counts $unit] $area [expr {100 * $area / $total}]]
}
puts [format "unit %-23s %7d %12.0f" total [dict size $owner] $total]
if {[info exists ::env(UNIT_REGIONS)] && [llength $unit_regions]} {
  set listed {}
  dict for {region units} $unit_regions {
    lappend listed {*}$units
  }
  foreach unit [dict keys $areas] {
    if {[lsearch -exact $listed $unit] < 0} {
      puts "ERROR: unit $unit has no region"
      exit 1
    }
  }
  dict for {region units} $unit_regions {
    set sum 0.0
    foreach unit $units {
      if {![dict exists $areas $unit]} {
        puts "unit $unit of region $region has no cells in this netlist"
        continue
      }
      set sum [expr {$sum + [dict get $areas $unit]}]
    }
    puts [format "region %-10s %10.0f um2 %5.1f%% of the cells: %s" $region $sum [expr {100 * $sum / $total}] [join $units]]
  }
}
