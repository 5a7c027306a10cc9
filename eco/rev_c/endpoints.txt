u_reg_file.full_cycles[0] D
u_reg_file.full_cycles[10] D
u_reg_file.full_cycles[11] D
u_reg_file.full_cycles[12] D
u_reg_file.full_cycles[13] D
u_reg_file.full_cycles[14] D
u_reg_file.full_cycles[15] D
u_reg_file.full_cycles[16] D
u_reg_file.full_cycles[17] D
u_reg_file.full_cycles[18] D
u_reg_file.full_cycles[19] D
u_reg_file.full_cycles[1] D
u_reg_file.full_cycles[20] D
u_reg_file.full_cycles[21] D
u_reg_file.full_cycles[22] D
u_reg_file.full_cycles[23] D
u_reg_file.full_cycles[24] D
u_reg_file.full_cycles[25] D
u_reg_file.full_cycles[26] D
u_reg_file.full_cycles[27] D
u_reg_file.full_cycles[28] D
u_reg_file.full_cycles[29] D
u_reg_file.full_cycles[2] D
u_reg_file.full_cycles[30] D
u_reg_file.full_cycles[31] D
u_reg_file.full_cycles[3] D
u_reg_file.full_cycles[4] D
u_reg_file.full_cycles[5] D
u_reg_file.full_cycles[6] D
u_reg_file.full_cycles[7] D
u_reg_file.full_cycles[8] D
u_reg_file.full_cycles[9] D
u_reg_file.full_replies[0] D
u_reg_file.full_replies[10] D
u_reg_file.full_replies[11] D
u_reg_file.full_replies[12] D
u_reg_file.full_replies[13] D
u_reg_file.full_replies[14] D
u_reg_file.full_replies[15] D
u_reg_file.full_replies[16] D
u_reg_file.full_replies[17] D
u_reg_file.full_replies[18] D
u_reg_file.full_replies[19] D
u_reg_file.full_replies[1] D
u_reg_file.full_replies[20] D
u_reg_file.full_replies[21] D
u_reg_file.full_replies[22] D
u_reg_file.full_replies[23] D
u_reg_file.full_replies[24] D
u_reg_file.full_replies[25] D
u_reg_file.full_replies[26] D
u_reg_file.full_replies[27] D
u_reg_file.full_replies[28] D
u_reg_file.full_replies[29] D
u_reg_file.full_replies[2] D
u_reg_file.full_replies[30] D
u_reg_file.full_replies[31] D
u_reg_file.full_replies[3] D
u_reg_file.full_replies[4] D
u_reg_file.full_replies[5] D
u_reg_file.full_replies[6] D
u_reg_file.full_replies[7] D
u_reg_file.full_replies[8] D
u_reg_file.full_replies[9] D
u_reg_file.merge_peak[0] D
u_reg_file.merge_peak[1] D
u_reg_file.merge_peak[2] D
u_reg_file.merge_peak[3] D
u_reg_port.read_hold[0] D
u_reg_port.read_hold[1] D
u_reg_file.freeze D
