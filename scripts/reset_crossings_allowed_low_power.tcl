# Allowed reset-domain crossings of the low-power build

# The build keeps every crossing of the 1.3 netlist and adds the enable of the
# read registers' clock gate.
source scripts/reset_crossings_allowed.tcl
lappend allowed_crossings \
  {rst_n u_core_regs.u_read_gate.u_cell
    "The read gate opens on the same qualified access that raises the acknowledge, so when rst_n falls just before that edge the gate can pass the edge or hold it whichever way the acknowledge settles, and a gate latch caught in its window can send a short pulse on the read clock. Each bit of the held read data then keeps the value that the previous read left or takes the value read, which can hold the reset value in any bit, and a bit that a short pulse leaves metastable settles to one of the two. The interface (section Resets, rst_n low) allows exactly this, or the access waits. The capture register behind the same gate is held clear by the core reset at the same time, and the port reads the held data only after the synchronized acknowledge, several cycles later."}
