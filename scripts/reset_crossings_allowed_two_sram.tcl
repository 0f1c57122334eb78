# Allowed reset-domain crossings of the two-SRAM derivative

# The derivative keeps every crossing of the low-power build, with its two
# SRAMs in place of the four.
source scripts/reset_crossings_allowed_low_power.tcl
set kept {}
foreach entry $allowed_crossings {
  if {[lindex $entry 1] ni {u_seg_ram?.u_macro u_delay_ram_?.u_macro}} {
    lappend kept $entry
  }
}
set allowed_crossings $kept

# Add the merged memories
lappend allowed_crossings \
  {rst_n u_seg_ram.u_macro
    "The segment-sync memory is never cleared, so a read or write cut by the core reset can leave one word undefined, and a pair whose write the reset cancels leaves its word as it was. The same reset sets the first-pass flag of the segment sync (specification, section Two-SRAM derivative), and while it is set the read data is taken as zero and every position is written again, with both halves, before the flag clears."} \
  {rst_n u_delay_ram.u_macro
    "The segment-delay memory is never cleared, so a read or write cut by the core reset can leave one word undefined. The same reset sets the first-pass flag of the delay (specification, section First pass), and while it is set no word read leaves as output and every position is written again before the flag clears."}
