# change	registers	new gates
01_read_register_gate	^u_core_regs\.(capture|core_rdata)\[	u_core_regs.u_read_gate.u_cell
02_field_sync_holds	^u_field_sync\.(tracking|tracked_phase|symbols_seen|wraps_since_field)(\[|$)	u_field_sync.u_track_gate.u_cell	u_field_sync.u_wrap_gate.u_cell
03_seg_position_clock	^u_seg_sync\.position\[
04_timing_step_gate	^u_timing_loop\.step(_load)?(\[|$)	u_timing_loop.u_step_gate.u_cell
05_sample_count_carry	^u_input_stage\.sample_count\[	u_input_stage.u_carry_gate.u_cell
