# Registers whose inputs the patch changes
# the new flag
spare_c17_sdfrbp_0
# read data bit 6, which gains STATUS bit 6
u_core_regs.core_rdata\[6\]*
# field lock, whose next-state net gains a load
u_field_sync.field_lock*
# the flop after the flag in scan chain 4
u_field_sync.g_phase\[0\].detected*
