# Allowed reset-domain crossings

# Each entry is a reset port, a pattern of receiving instance names and the
# reason that the crossing is safe.
set allowed_crossings {

  {rst_n u_core_regs.core_ack*
    "The core access is qualified by core_rst_n, so the acknowledge can settle either way when rst_n falls just before the edge that would perform it. The interface (section Resets, rst_n low) allows the access to be performed or to wait until the core leaves reset. The reset is held for at least four clk cycles, and core_rst_n blocks every core-side use of the acknowledge during that time, while the port side takes it only through its synchronizer."}

  {rst_n u_core_regs.core_rdata*
    "The held read data loads on the same qualified access that raises the acknowledge, from configuration and status registers that the core reset clears. When rst_n falls just before that edge, the acknowledge and the load enable can settle differently, so the access can be acknowledged with held data that keeps in any bit the value that the previous read left, or takes the value read, which can hold the reset value in any bit. The interface (section Resets, rst_n low) allows exactly this, or the access waits. The port reads the held data only after the synchronized acknowledge, several cycles later."}

  {rst_n u_cfg_port.u_core_reset_sync.stage1_q*
    "The core reset state is asynchronous to cfg_clk at any time, and this first stage of a synchronizer in cfg_clk resolves it before CFG_STATUS uses it."}

  {rst_n u_cfg_port.u_overrun_sync.stage1_q*
    "The overrun flag is asynchronous to cfg_clk at any time, and this first stage of a synchronizer in cfg_clk resolves it before CFG_STATUS uses it."}

  {rst_n u_seg_ram?.u_macro
    "The segment-sync memories are never cleared, so a read or write cut by the core reset can leave one word undefined. The same reset sets the first-pass flag of the pair (specification, section First pass), and while it is set the read data is taken as zero and every position is written again before the flag clears."}

  {rst_n u_delay_ram_?.u_macro
    "The segment-delay memories are never cleared, so a read or write cut by the core reset can leave one word undefined. The same reset sets the first-pass flag of the pair (specification, section First pass), and while it is set no word read leaves as output and every position is written again before the flag clears."}
}
