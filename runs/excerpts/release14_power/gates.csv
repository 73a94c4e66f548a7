gate,open_share,scan_enable_share,registers,tree_cells,register_mw,tree_mw,gate_mw
(no gate),1.0000,0.0000,0,89,0.0000,2.5430,0.0000
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4020,0.0000,32,9,0.1007,0.0466,0.0038
g_bank[0].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0235,0.0061
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3760,0.0000,32,9,0.0956,0.0416,0.0037
g_bank[0].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0238,0.0062
g_bank[0].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1329,0.0551,0.0046
g_bank[0].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1533,0.0655,0.0045
g_bank[0].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1903,0.1371,0.0046
g_bank[0].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,9,0.1810,0.0813,0.0046
g_bank[0].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1384,0.0767,0.0047
g_bank[0].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0246,0.0279,0.0063
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4010,0.0000,32,9,0.1136,0.0465,0.0037
g_bank[1].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0239,0.0064
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3750,0.0000,32,9,0.1010,0.0403,0.0036
g_bank[1].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0237,0.0063
g_bank[1].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1324,0.0469,0.0047
g_bank[1].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1477,0.0532,0.0047
g_bank[1].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1940,0.1451,0.0047
g_bank[1].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,13,0.1759,0.1396,0.0043
g_bank[1].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1384,0.0613,0.0045
g_bank[1].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0259,0.0340,0.0062
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4020,0.0000,32,9,0.1186,0.0448,0.0038
g_bank[2].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0246,0.0063
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3750,0.0000,32,9,0.0995,0.0419,0.0035
g_bank[2].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0244,0.0061
g_bank[2].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1352,0.0490,0.0046
g_bank[2].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1526,0.0534,0.0046
g_bank[2].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1901,0.1417,0.0044
g_bank[2].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,9,0.1786,0.0844,0.0044
g_bank[2].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1389,0.0578,0.0043
g_bank[2].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0255,0.0452,0.0061
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4000,0.0000,32,9,0.1080,0.0442,0.0038
g_bank[3].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0241,0.0063
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3750,0.0000,32,9,0.1012,0.0395,0.0036
g_bank[3].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0240,0.0063
g_bank[3].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1329,0.0563,0.0047
g_bank[3].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1532,0.0598,0.0046
g_bank[3].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1925,0.1397,0.0045
g_bank[3].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,9,0.1774,0.0900,0.0045
g_bank[3].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1364,0.0697,0.0045
g_bank[3].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0270,0.0489,0.0068
u_input.u_input_gate.u_gate,0.6200,0.0000,47,9,0.2108,0.0713,0.0045
u_kernel.u_control_gate.u_gate,1.0000,0.0000,17,5,0.0698,0.1451,0.0065
u_kernel.u_k1_gate.u_gate,0.6180,0.0000,23,5,0.1206,0.0495,0.0048
u_kernel.u_k2_gate.u_gate,0.6180,0.0000,91,19,0.4973,0.1495,0.0046
u_kernel.u_k3_gate.u_gate,0.6180,0.0000,101,25,0.5013,0.2841,0.0046
u_kernel.u_request_gate.u_gate,0.6180,0.0000,110,21,0.5878,0.2977,0.0045
u_merge.g_pass[0].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0028,0.0002,0.0016
u_merge.g_pass[0].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0095,0.0231,0.0065
u_merge.g_pass[0].pass.out_gate.u_gate,0.0660,0.0000,72,25,0.0360,0.0190,0.0022
u_merge.g_pass[0].pass.pending_gate.u_gate,0.0680,0.0000,70,25,0.0349,0.0195,0.0022
u_merge.g_pass[1].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0027,0.0002,0.0016
u_merge.g_pass[1].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0094,0.0232,0.0063
u_merge.g_pass[1].pass.out_gate.u_gate,0.0660,0.0000,72,25,0.0363,0.0193,0.0022
u_merge.g_pass[1].pass.pending_gate.u_gate,0.0660,0.0000,72,25,0.0355,0.0198,0.0022
u_merge.g_pass[2].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0029,0.0002,0.0016
u_merge.g_pass[2].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0094,0.0234,0.0066
u_merge.g_pass[2].pass.out_gate.u_gate,0.0660,0.0000,72,19,0.0355,0.0121,0.0022
u_merge.g_pass[2].pass.pending_gate.u_gate,0.0660,0.0000,72,19,0.0348,0.0126,0.0022
u_merge.g_pass[3].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0028,0.0002,0.0016
u_merge.g_pass[3].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0094,0.0236,0.0063
u_merge.g_pass[3].pass.out_gate.u_gate,0.0660,0.0000,31,9,0.0163,0.0043,0.0022
u_merge.g_pass[3].pass.pending_gate.u_gate,0.0660,0.0000,56,9,0.0288,0.0079,0.0022
u_output.control_gate.u_gate,1.0000,0.0000,1,3,0.0049,0.0375,0.0063
u_output.event_gate.u_gate,0.0620,0.0000,24,5,0.0082,0.0035,0.0021
u_output.lead_gate.u_gate,0.0150,0.0000,28,5,0.0064,0.0010,0.0018
u_output.result_gate.u_gate,0.0040,0.0000,35,9,0.0025,0.0003,0.0016
u_peak_list.control_gate.u_gate,1.0000,0.0000,44,9,0.2062,0.2313,0.0063
u_peak_list.g_slot[0].slot_gate.u_gate,0.0020,0.0000,70,21,0.0046,0.0010,0.0015
u_peak_list.g_slot[10].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[11].slot_gate.u_gate,0.0020,0.0000,70,21,0.0044,0.0010,0.0015
u_peak_list.g_slot[12].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0010,0.0015
u_peak_list.g_slot[13].slot_gate.u_gate,0.0020,0.0000,70,21,0.0048,0.0010,0.0015
u_peak_list.g_slot[14].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[15].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0010,0.0015
u_peak_list.g_slot[16].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[17].slot_gate.u_gate,0.0020,0.0000,70,25,0.0043,0.0012,0.0015
u_peak_list.g_slot[18].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[19].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[1].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0011,0.0015
u_peak_list.g_slot[20].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0010,0.0015
u_peak_list.g_slot[21].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[22].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0011,0.0015
u_peak_list.g_slot[23].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[24].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[25].slot_gate.u_gate,0.0020,0.0000,70,25,0.0045,0.0012,0.0015
u_peak_list.g_slot[26].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0011,0.0015
u_peak_list.g_slot[27].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[28].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[29].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[2].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[30].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0011,0.0015
u_peak_list.g_slot[31].slot_gate.u_gate,0.0020,0.0000,70,21,0.0048,0.0010,0.0015
u_peak_list.g_slot[3].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[4].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[5].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0011,0.0015
u_peak_list.g_slot[6].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[7].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0011,0.0015
u_peak_list.g_slot[8].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0010,0.0015
u_peak_list.g_slot[9].slot_gate.u_gate,0.0020,0.0000,70,21,0.0048,0.0010,0.0015
u_peak_list.read_gate.u_gate,0.0680,0.0000,70,19,0.0402,0.0119,0.0022
u_regs.u_clk_gate.u_gate,0.0010,0.0000,56,9,0.0047,0.0002,0.0016
u_regs.u_clk_sync_gate.u_gate,1.0000,0.0000,6,3,0.0294,0.0319,0.0063
u_regs.u_hclk_gate.u_gate,0.0010,0.0000,134,37,0.0007,0.0002,0.0009
u_regs.u_hclk_sync_gate.u_gate,1.0000,0.0000,4,3,0.0111,0.0137,0.0035
u_reset_sync.u_clk_gate.u_gate,1.0000,0.0000,2,3,0.0099,0.0227,0.0066
u_scan.compare_gate.u_gate,0.2470,0.0000,195,41,0.3473,0.1422,0.0029
u_scan.control_gate.u_gate,1.0000,0.0000,98,19,0.4583,0.2294,0.0064
u_scan.entry_gate.u_gate,0.2470,0.0000,348,88,0.5233,0.2712,0.0028
u_scan.g_buffer_gate[0].hold_gate.u_gate,0.0020,0.0000,50,9,0.0014,0.0002,0.0016
u_scan.g_buffer_gate[0].touched_gate.u_gate,0.3300,0.0000,128,37,0.1867,0.1118,0.0032
u_scan.g_buffer_gate[1].hold_gate.u_gate,0.0020,0.0000,50,9,0.0016,0.0002,0.0016
u_scan.g_buffer_gate[1].touched_gate.u_gate,0.2920,0.0000,128,37,0.1656,0.0999,0.0029
u_scan.hill_gate.u_gate,0.2470,0.0000,349,93,0.6228,0.2474,0.0027
u_scan.limit_gate.u_gate,0.2470,0.0000,6,3,0.0074,0.0065,0.0029
u_scan.select_gate.u_gate,0.2470,0.0000,293,59,0.5596,0.1677,0.0028
