# Gate-level patch on the 1.2 layout
# Each row moves one pin onto a net. A net that the 1.2 layout lacks is made
# new. The spares come from clusters spare_c06 and spare_c17.
instance	pin	net
# field lock falls while segment lock holds: the timeout ends it
spare_c06_nor2_0	A	_24460_
spare_c06_nor2_0	B	eco_ft_n274
spare_c06_nor2_0	Y	lock_timeout_falling
spare_c06_nand2_1	A	net2879
spare_c06_nand2_1	B	lock_timeout_falling
spare_c06_nand2_1	Y	lock_timeout_n
# CONTROL write with data bit 4
spare_c06_nand2_0	A	_04530_
spare_c06_nand2_0	B	_04424_
spare_c06_nand2_0	Y	control_write_n
spare_c06_o21ai_0	A1	control_write_n
spare_c06_o21ai_0	A2	_04802_
spare_c06_o21ai_0	B1	u_core_regs.lock_timed_out
spare_c06_o21ai_0	Y	lock_timed_out_kept_n
# set wins over clear
spare_c06_nand2_2	A	lock_timeout_n
spare_c06_nand2_2	B	lock_timed_out_kept_n
spare_c06_nand2_2	Y	lock_timed_out_next
# the flag, on a clock leaf with room, the core reset and scan chain 4
spare_c17_sdfrbp_0	D	lock_timed_out_next
spare_c17_sdfrbp_0	CLK	clknet_leaf_42_clk
spare_c17_sdfrbp_0	RESET_B	net2487
spare_c17_sdfrbp_0	SCE	net984
spare_c17_sdfrbp_0	SCD	net2879
spare_c17_sdfrbp_0	Q	u_core_regs.lock_timed_out
u_field_sync.g_phase[0].detected$_DFF_PP0_	SCD	u_core_regs.lock_timed_out
# STATUS bit 6 into the read data
spare_c06_mux2_0	A0	eco_ft_n143
spare_c06_mux2_0	A1	u_core_regs.lock_timed_out
spare_c06_mux2_0	S	eco_ft_n39
spare_c06_mux2_0	X	status_read_6
eco_ft_27364	A2	status_read_6
