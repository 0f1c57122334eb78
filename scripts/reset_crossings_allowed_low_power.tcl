# Allowed reset-domain crossings of the low-power build

# The build keeps every crossing of the 1.3 netlist and adds the enable of the
# read registers' clock gate.
source scripts/reset_crossings_allowed.tcl
lappend allowed_crossings \
  {rst_n u_core_regs.u_read_gate.u_cell
    "The read gate opens on the same qualified access that loads the held read data, so when rst_n falls just before that edge the gate can pass the edge or hold it, as the data input of u_core_regs.core_rdata can settle either way. The held data then keeps its value or takes read data that can hold the reset value in any bit, which the interface (section Resets, rst_n low) allows. The capture register behind the same gate is cleared by the core reset at the same time, and the port reads the held data only after the synchronized acknowledge."}
