net	layers of its wires in the base
_01871_	M2 M3
_01906_	M2 M3 M4
_01908_	M2 M3
_01911_	M2 M3
_04372_	M2 M3 M4
_07762_	M2 M3
_07765_	M2 M3 M4
_07797_	M2 M3
_07969_	M2
_17118_	M2 M3
_17280_	(no wires)
eco_control_read	(no wires)
eco_control_write	(no wires)
eco_counted_full_cycle	(no wires)
eco_counted_full_reply_0	(no wires)
eco_counted_full_reply_1	(no wires)
eco_counted_full_reply_2	(no wires)
eco_flag_3_nand_counted	(no wires)
eco_flag_3_nand_n	(no wires)
eco_flag_full_cycle	(no wires)
eco_flag_full_reply_0	(no wires)
eco_flag_full_reply_1	(no wires)
eco_flag_full_reply_2	(no wires)
eco_freeze	(no wires)
eco_freeze_copy_n	(no wires)
eco_freeze_n	(no wires)
eco_freeze_next	(no wires)
eco_freeze_next_far	(no wires)
eco_freeze_next_n	(no wires)
eco_freeze_read_n	(no wires)
eco_peak_4_n_compared	(no wires)
eco_peak_4_or_freeze	(no wires)
eco_read_1_term	(no wires)
eco_read_1_term_n	(no wires)
eco_write_data_1	(no wires)
net14	M2 M3
net6218	M2 M3 M4
spare_02_flop_2_scan_q	M2 M3
spare_02_tie_high	M2 M3
spare_02_tie_low	M2 M3
spare_04_tie_high	M2 M3
spare_04_tie_low	M2 M3
spare_05_flop_2_scan_q	M2 M3
spare_05_tie_high	M2 M3
spare_05_tie_low	M2 M3
spare_06_tie_low	M2 M3
u_reg_file.revision\[0\]	M2 M3
