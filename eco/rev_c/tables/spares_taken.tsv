group	kind	instance	master	function	distance (um)
02	buf	spare_02_buf_1	BUFx8_ASAP7_75t_R	freeze_n of the copy	1.1
02	flop	spare_02_flop_2	SDFHx1_ASAP7_75t_R	freeze register, copy by the FULL reply adders	4.7
02	inv	spare_02_inv_1	INVx2_ASAP7_75t_R	full reply 1	2.5
02	inv	spare_02_inv_2	INVx2_ASAP7_75t_R	flag 3 sum term's nand, 0 while frozen	3.1
02	nand2	spare_02_nand2_1	NAND2xp5_ASAP7_75t_R	full reply 2 counted, inverted	2.0
02	nand2	spare_02_nand2_2	NAND2xp5_ASAP7_75t_R	flag 3 sum term's nand, inverted, or freeze	1.6
02	nor2	spare_02_nor2_1	NOR2xp33_ASAP7_75t_R	full reply 2	11.5
02	nor2	spare_02_nor2_2	NOR2xp33_ASAP7_75t_R	full reply 0	11.3
02	oai22	spare_02_oai22_1	OAI22xp5_ASAP7_75t_R	full reply 1 counted, inverted	12.0
02	oai22	spare_02_oai22_2	OAI22xp5_ASAP7_75t_R	full reply 0 counted, inverted	12.6
04	buf	spare_04_buf_1	BUFx8_ASAP7_75t_R	freeze next state up the spine	15.2
04	inv	spare_04_inv_1	INVx2_ASAP7_75t_R	freeze	11.9
04	inv	spare_04_inv_2	INVx2_ASAP7_75t_R	CONTROL write	12.1
04	nand2	spare_04_nand2_1	NAND2xp5_ASAP7_75t_R	full cycle counted, inverted	11.4
04	nand2	spare_04_nand2_2	NAND2xp5_ASAP7_75t_R	CONTROL bit 1 read, inverted	11.5
04	nor2	spare_04_nor2_1	NOR2xp33_ASAP7_75t_R	CONTROL read	11.7
04	nor2	spare_04_nor2_2	NOR2xp33_ASAP7_75t_R	read_hold 1 second term, inverted	21.9
05	buf	spare_05_buf_1	BUFx8_ASAP7_75t_R	freeze_n	1.1
05	flop	spare_05_flop_2	SDFHx1_ASAP7_75t_R	freeze register	11.3
05	inv	spare_05_inv_1	INVx2_ASAP7_75t_R	freeze next state	13.6
05	inv	spare_05_inv_2	INVx2_ASAP7_75t_R	write data bit 1	13.4
05	nand2	spare_05_nand2_1	NAND2xp5_ASAP7_75t_R	peak bit 4 or freeze	11.7
05	nand2	spare_05_nand2_2	NAND2xp5_ASAP7_75t_R	read_hold 1 second term with CONTROL bit 1	14.0
05	oai221	spare_05_oai221_1	OAI221xp5_ASAP7_75t_R	freeze next state with reset, inverted	12.5
06	inv	spare_06_inv_1	INVx2_ASAP7_75t_R	full cycle	15.7
06	inv	spare_06_inv_2	INVx2_ASAP7_75t_R	peak bit 4 inverted, cleared by freeze, into the compare	18.4
