# Registers whose next state the change alters
# The layout change also takes every register of the new netlist that the
# layout lacks as a new one.

# wrap count, which now saturates at 511
u_field_sync.wraps_since_field*
# field lock, which falls at the programmed count
u_field_sync.field_lock*
# read data, whose low nine bits gain address 0x15
u_core_regs.core_rdata\[[0-8]\]*
# new FIELD_TIMEOUT bits
u_core_regs.field_timeout*
