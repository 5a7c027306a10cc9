instance	pin	old net	new net
spare_05_buf_1	A	spare_05_tie_high	spare_05_flop_2_scan_q
spare_05_buf_1	Y	(open)	eco_freeze_n
spare_02_buf_1	A	spare_02_tie_high	spare_02_flop_2_scan_q
spare_02_buf_1	Y	(open)	eco_freeze_copy_n
spare_04_inv_1	A	spare_04_tie_low	eco_freeze_n
spare_04_inv_1	Y	(open)	eco_freeze
spare_04_inv_2	A	spare_04_tie_low	_17118_
spare_04_inv_2	Y	(open)	eco_control_write
spare_05_inv_2	A	spare_05_tie_low	_01911_
spare_05_inv_2	Y	(open)	eco_write_data_1
spare_05_oai221_1	A1	spare_05_tie_low	_17118_
spare_05_oai221_1	A2	spare_05_tie_low	eco_write_data_1
spare_05_oai221_1	B1	spare_05_tie_low	eco_control_write
spare_05_oai221_1	B2	spare_05_tie_low	eco_freeze
spare_05_oai221_1	C	spare_05_tie_low	net6218
spare_05_oai221_1	Y	(open)	eco_freeze_next_n
spare_05_inv_1	A	spare_05_tie_low	eco_freeze_next_n
spare_05_inv_1	Y	(open)	eco_freeze_next
spare_05_flop_2	D	spare_05_tie_low	eco_freeze_next
spare_04_buf_1	A	spare_04_tie_high	eco_freeze_next
spare_04_buf_1	Y	(open)	eco_freeze_next_far
spare_02_flop_2	D	spare_02_tie_low	eco_freeze_next_far
spare_02_nand2_2	A	spare_02_tie_high	_07969_
spare_02_nand2_2	B	spare_02_tie_high	eco_freeze_copy_n
spare_02_nand2_2	Y	(open)	eco_flag_3_nand_n
spare_02_inv_2	A	spare_02_tie_low	eco_flag_3_nand_n
spare_02_inv_2	Y	(open)	eco_flag_3_nand_counted
_20456_	B	_07969_	eco_flag_3_nand_counted
remap6182	B	_01906_	eco_counted_full_reply_0
_20453_	CI	_01906_	eco_counted_full_reply_0
_20453_	B	net14	eco_counted_full_reply_1
remap6182	C	_01908_	eco_counted_full_reply_2
_20453_	A	_01908_	eco_counted_full_reply_2
_20619_	A2	_04372_	eco_counted_full_cycle
_20616_	A2	_04372_	eco_counted_full_cycle
_20590_	A	_04372_	eco_counted_full_cycle
spare_02_inv_1	A	spare_02_tie_low	net14
spare_02_inv_1	Y	(open)	eco_flag_full_reply_1
spare_02_nor2_2	A	spare_02_tie_low	_01906_
spare_02_nor2_2	B	spare_02_tie_low	_01906_
spare_02_nor2_2	Y	(open)	eco_flag_full_reply_0
spare_02_nor2_1	A	spare_02_tie_low	_01908_
spare_02_nor2_1	B	spare_02_tie_low	_01908_
spare_02_nor2_1	Y	(open)	eco_flag_full_reply_2
spare_06_inv_1	A	spare_06_tie_low	_04372_
spare_06_inv_1	Y	(open)	eco_flag_full_cycle
spare_02_nand2_1	A	spare_02_tie_high	eco_flag_full_reply_2
spare_02_nand2_1	B	spare_02_tie_high	eco_freeze_copy_n
spare_02_nand2_1	Y	(open)	eco_counted_full_reply_2
spare_02_oai22_2	A1	spare_02_tie_low	eco_flag_full_reply_0
spare_02_oai22_2	A2	spare_02_tie_low	eco_flag_full_reply_0
spare_02_oai22_2	B1	spare_02_tie_low	eco_freeze_copy_n
spare_02_oai22_2	B2	spare_02_tie_low	eco_freeze_copy_n
spare_02_oai22_2	Y	(open)	eco_counted_full_reply_0
spare_02_oai22_1	A1	spare_02_tie_low	eco_flag_full_reply_1
spare_02_oai22_1	A2	spare_02_tie_low	eco_flag_full_reply_1
spare_02_oai22_1	B1	spare_02_tie_low	eco_freeze_copy_n
spare_02_oai22_1	B2	spare_02_tie_low	eco_freeze_copy_n
spare_02_oai22_1	Y	(open)	eco_counted_full_reply_1
spare_04_nand2_1	A	spare_04_tie_high	eco_flag_full_cycle
spare_04_nand2_1	B	spare_04_tie_high	eco_freeze_n
spare_04_nand2_1	Y	(open)	eco_counted_full_cycle
spare_05_nand2_1	A	spare_05_tie_high	_01871_
spare_05_nand2_1	B	spare_05_tie_high	eco_freeze_n
spare_05_nand2_1	Y	(open)	eco_peak_4_or_freeze
spare_06_inv_2	A	spare_06_tie_low	eco_peak_4_or_freeze
spare_06_inv_2	Y	(open)	eco_peak_4_n_compared
_20758_	B	_01871_	eco_peak_4_n_compared
spare_04_nor2_1	A	spare_04_tie_low	_07762_
spare_04_nor2_1	B	spare_04_tie_low	_07765_
spare_04_nor2_1	Y	(open)	eco_control_read
spare_04_nand2_2	A	spare_04_tie_high	eco_freeze
spare_04_nand2_2	B	spare_04_tie_high	eco_control_read
spare_04_nand2_2	Y	(open)	eco_freeze_read_n
spare_04_nor2_2	A	spare_04_tie_low	_07797_
spare_04_nor2_2	B	spare_04_tie_low	_07797_
spare_04_nor2_2	Y	(open)	eco_read_1_term_n
_20289_	B	_07797_	eco_read_1_term
spare_05_nand2_2	A	spare_05_tie_high	eco_read_1_term_n
spare_05_nand2_2	B	spare_05_tie_high	eco_freeze_read_n
spare_05_nand2_2	Y	(open)	eco_read_1_term
_20273_	A	u_reg_file.revision\[0\]	_17280_
