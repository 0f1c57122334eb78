# Hand-off views

source flow/settings.tcl
source flow/common.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set_thread_count $thread_count
if {![file exists $layout_dir/final.odb]} {
  stop_flow "$layout_dir/final.odb not found"
}
read_db $layout_dir/final.odb
file mkdir $views_dir

# Write the abstract
# Every layer that the block uses is blocked over the whole die, since the
# top routes only on TopMetal2 above it. The supply straps on TopMetal1 stay
# pins of VDD and VSS, which the top lands its TopVia2 arrays on.
write_abstract_lef -bloat_occupied_layers $views_dir/piave_sync.lef
puts "views: wrote $views_dir/piave_sync.lef"

# Extract the typical parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/piave_sync_typ.spef
puts "views: wrote $views_dir/piave_sync_typ.spef"

# Copy a SPEF with every capacitance scaled
proc write_scaled_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  set in_caps 0
  while {[gets $input line] >= 0} {
    if {[regexp {^(\*D_NET \S+ )(\S+)$} $line -> head total]} {
      set line "$head[format %.6g [expr {$total * $factor}]]"
    } elseif {$line eq "*CAP"} {
      set in_caps 1
    } elseif {[string index $line 0] eq "*"} {
      set in_caps 0
    } elseif {$in_caps && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line "$head[format %.6g [expr {$value * $factor}]]"
    }
    puts $output $line
  }
  close $input
  close $output
  puts "views: wrote $target, capacitance times $factor"
}

# Derive the slow and fast parasitics
# The platform's rules are nominal only. The slow set takes 12% more
# capacitance and the fast set 12% less, with resistance as extracted, which
# is how sign-off times those corners. A flat analysis at the top then agrees
# with the block's own.
write_scaled_spef $views_dir/piave_sync_typ.spef $views_dir/piave_sync_slow.spef 1.12
write_scaled_spef $views_dir/piave_sync_typ.spef $views_dir/piave_sync_fast.spef 0.88
