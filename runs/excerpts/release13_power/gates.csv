gate,open_share,scan_enable_share,registers,tree_cells,register_mw,tree_mw,gate_mw
(no gate),1.0000,0.0000,0,89,0.0000,2.5421,0.0000
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4020,0.0000,32,9,0.1003,0.0466,0.0039
g_bank[0].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0239,0.0061
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3760,0.0000,32,9,0.0958,0.0444,0.0037
g_bank[0].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0245,0.0061
g_bank[0].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1322,0.0526,0.0046
g_bank[0].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1530,0.0623,0.0044
g_bank[0].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1906,0.1333,0.0047
g_bank[0].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,9,0.1807,0.0843,0.0046
g_bank[0].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1386,0.0711,0.0044
g_bank[0].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0247,0.0279,0.0064
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4010,0.0000,32,9,0.1121,0.0429,0.0037
g_bank[1].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0238,0.0063
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3750,0.0000,32,9,0.0986,0.0395,0.0036
g_bank[1].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0239,0.0066
g_bank[1].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1320,0.0428,0.0050
g_bank[1].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1479,0.0554,0.0046
g_bank[1].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1933,0.1480,0.0046
g_bank[1].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,13,0.1756,0.1418,0.0043
g_bank[1].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1383,0.0626,0.0046
g_bank[1].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0260,0.0323,0.0063
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4020,0.0000,32,9,0.1164,0.0471,0.0038
g_bank[2].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0245,0.0064
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3750,0.0000,32,9,0.0991,0.0449,0.0036
g_bank[2].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0239,0.0064
g_bank[2].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1347,0.0444,0.0046
g_bank[2].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1530,0.0528,0.0045
g_bank[2].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1904,0.1415,0.0043
g_bank[2].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,9,0.1788,0.0858,0.0048
g_bank[2].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1386,0.0543,0.0044
g_bank[2].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0255,0.0440,0.0061
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,0.4000,0.0000,32,9,0.1085,0.0463,0.0038
g_bank[3].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0241,0.0063
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,0.3750,0.0000,32,9,0.1013,0.0407,0.0036
g_bank[3].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0240,0.0061
g_bank[3].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1319,0.0483,0.0047
g_bank[3].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1529,0.0589,0.0044
g_bank[3].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1915,0.1336,0.0046
g_bank[3].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,9,0.1773,0.0894,0.0045
g_bank[3].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1363,0.0771,0.0045
g_bank[3].u_bank.u_control_gate.u_gate,1.0000,0.0000,6,3,0.0269,0.0448,0.0065
u_input.u_input_gate.u_gate,0.6200,0.0000,47,9,0.2110,0.0704,0.0045
u_kernel.u_control_gate.u_gate,1.0000,0.0000,17,5,0.0699,0.1406,0.0063
u_kernel.u_k1_gate.u_gate,0.6180,0.0000,23,5,0.1204,0.0513,0.0046
u_kernel.u_k2_gate.u_gate,0.6180,0.0000,91,19,0.4971,0.1558,0.0045
u_kernel.u_k3_gate.u_gate,0.6180,0.0000,101,25,0.5017,0.2795,0.0046
u_kernel.u_request_gate.u_gate,0.6180,0.0000,110,21,0.5871,0.2822,0.0046
u_merge.g_pass[0].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0028,0.0002,0.0016
u_merge.g_pass[0].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0095,0.0231,0.0065
u_merge.g_pass[0].pass.out_gate.u_gate,0.0660,0.0000,72,25,0.0361,0.0195,0.0022
u_merge.g_pass[0].pass.pending_gate.u_gate,0.0680,0.0000,70,25,0.0349,0.0197,0.0022
u_merge.g_pass[1].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0027,0.0002,0.0016
u_merge.g_pass[1].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0094,0.0233,0.0062
u_merge.g_pass[1].pass.out_gate.u_gate,0.0660,0.0000,72,25,0.0363,0.0192,0.0022
u_merge.g_pass[1].pass.pending_gate.u_gate,0.0660,0.0000,72,25,0.0355,0.0201,0.0022
u_merge.g_pass[2].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0029,0.0002,0.0016
u_merge.g_pass[2].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0094,0.0235,0.0063
u_merge.g_pass[2].pass.out_gate.u_gate,0.0660,0.0000,72,19,0.0355,0.0121,0.0021
u_merge.g_pass[2].pass.pending_gate.u_gate,0.0660,0.0000,72,19,0.0347,0.0127,0.0022
u_merge.g_pass[3].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0028,0.0002,0.0016
u_merge.g_pass[3].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0094,0.0239,0.0064
u_merge.g_pass[3].pass.out_gate.u_gate,0.0660,0.0000,31,9,0.0163,0.0043,0.0022
u_merge.g_pass[3].pass.pending_gate.u_gate,0.0660,0.0000,56,9,0.0288,0.0075,0.0022
u_output.control_gate.u_gate,1.0000,0.0000,1,2,0.0049,0.0189,0.0062
u_output.event_gate.u_gate,0.0620,0.0000,24,5,0.0082,0.0035,0.0021
u_output.lead_gate.u_gate,0.0150,0.0000,28,5,0.0064,0.0010,0.0017
u_output.result_gate.u_gate,0.0040,0.0000,35,9,0.0025,0.0003,0.0016
u_peak_list.control_gate.u_gate,1.0000,0.0000,44,9,0.2061,0.2208,0.0064
u_peak_list.g_slot[0].slot_gate.u_gate,0.0020,0.0000,70,21,0.0046,0.0010,0.0015
u_peak_list.g_slot[10].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[11].slot_gate.u_gate,0.0020,0.0000,70,21,0.0044,0.0010,0.0015
u_peak_list.g_slot[12].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0010,0.0016
u_peak_list.g_slot[13].slot_gate.u_gate,0.0020,0.0000,70,21,0.0048,0.0010,0.0015
u_peak_list.g_slot[14].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[15].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0010,0.0016
u_peak_list.g_slot[16].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[17].slot_gate.u_gate,0.0020,0.0000,70,25,0.0043,0.0012,0.0015
u_peak_list.g_slot[18].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[19].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[1].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[20].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0010,0.0015
u_peak_list.g_slot[21].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[22].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0010,0.0016
u_peak_list.g_slot[23].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[24].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[25].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0011,0.0015
u_peak_list.g_slot[26].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[27].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[28].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[29].slot_gate.u_gate,0.0020,0.0000,70,25,0.0043,0.0012,0.0016
u_peak_list.g_slot[2].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[30].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0010,0.0015
u_peak_list.g_slot[31].slot_gate.u_gate,0.0020,0.0000,70,21,0.0048,0.0010,0.0016
u_peak_list.g_slot[3].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[4].slot_gate.u_gate,0.0020,0.0000,70,21,0.0044,0.0010,0.0015
u_peak_list.g_slot[5].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0011,0.0015
u_peak_list.g_slot[6].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0010,0.0015
u_peak_list.g_slot[7].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0010,0.0015
u_peak_list.g_slot[8].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0010,0.0015
u_peak_list.g_slot[9].slot_gate.u_gate,0.0020,0.0000,70,21,0.0048,0.0010,0.0015
u_peak_list.read_gate.u_gate,0.0680,0.0000,70,19,0.0401,0.0120,0.0022
u_regs.u_clk_gate.u_gate,0.0010,0.0000,56,9,0.0046,0.0002,0.0015
u_regs.u_clk_sync_gate.u_gate,1.0000,0.0000,6,3,0.0294,0.0322,0.0062
u_regs.u_hclk_gate.u_gate,0.0010,0.0000,134,37,0.0007,0.0002,0.0009
u_regs.u_hclk_sync_gate.u_gate,1.0000,0.0000,4,3,0.0111,0.0136,0.0035
u_reset_sync.u_clk_gate.u_gate,1.0000,0.0000,2,3,0.0098,0.0229,0.0063
u_scan.compare_gate.u_gate,0.2470,0.0000,195,41,0.3463,0.1468,0.0028
u_scan.control_gate.u_gate,1.0000,0.0000,98,19,0.4584,0.2454,0.0065
u_scan.entry_gate.u_gate,0.2470,0.0000,348,84,0.5234,0.2631,0.0028
u_scan.g_buffer_gate[0].hold_gate.u_gate,0.0020,0.0000,50,9,0.0014,0.0002,0.0016
u_scan.g_buffer_gate[0].touched_gate.u_gate,0.3300,0.0000,128,37,0.1868,0.1106,0.0032
u_scan.g_buffer_gate[1].hold_gate.u_gate,0.0020,0.0000,50,9,0.0016,0.0002,0.0016
u_scan.g_buffer_gate[1].touched_gate.u_gate,0.2920,0.0000,128,37,0.1655,0.0991,0.0030
u_scan.hill_gate.u_gate,0.2470,0.0000,349,92,0.6227,0.2466,0.0028
u_scan.limit_gate.u_gate,0.2470,0.0000,6,3,0.0074,0.0064,0.0028
u_scan.select_gate.u_gate,0.2470,0.0000,293,57,0.5603,0.1708,0.0028
