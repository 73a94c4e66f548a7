gate,open_share,scan_enable_share,registers,tree_cells,register_mw,tree_mw,gate_mw
(no gate),1.0000,0.0000,0,44,0.0000,1.6444,0.0000
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1845,0.2294,0.0062
g_bank[0].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0560,0.0061
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1809,0.2294,0.0063
g_bank[0].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0566,0.0061
g_bank[0].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1362,0.0800,0.0045
g_bank[0].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1534,0.1308,0.0044
g_bank[0].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1926,0.2018,0.0047
g_bank[0].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,9,0.1820,0.1544,0.0044
g_bank[0].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1396,0.1352,0.0046
g_bank[0].u_bank.u_control_gate.u_gate,1.0000,0.0000,4,3,0.0161,0.0597,0.0063
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1996,0.2227,0.0063
g_bank[1].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0557,0.0063
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1800,0.2276,0.0061
g_bank[1].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0554,0.0062
g_bank[1].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1324,0.0758,0.0047
g_bank[1].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1522,0.1305,0.0045
g_bank[1].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1900,0.2000,0.0044
g_bank[1].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,13,0.1805,0.2028,0.0047
g_bank[1].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1380,0.1303,0.0045
g_bank[1].u_bank.u_control_gate.u_gate,1.0000,0.0000,4,3,0.0166,0.0578,0.0066
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1929,0.2289,0.0063
g_bank[2].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0563,0.0063
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1884,0.2216,0.0063
g_bank[2].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0564,0.0061
g_bank[2].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1359,0.0807,0.0046
g_bank[2].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1554,0.1269,0.0047
g_bank[2].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,9,0.1943,0.1437,0.0043
g_bank[2].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,13,0.1798,0.2064,0.0046
g_bank[2].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1390,0.1292,0.0046
g_bank[2].u_bank.u_control_gate.u_gate,1.0000,0.0000,4,3,0.0173,0.0613,0.0063
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1913,0.2265,0.0063
g_bank[3].u_bank.g_buffer[0].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0562,0.0062
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,1.0000,0.0000,32,9,0.1914,0.2197,0.0061
g_bank[3].u_bank.g_buffer[1].u_memory_gate.u_gate,1.0000,0.0000,0,3,0.0000,0.0561,0.0061
g_bank[3].u_bank.u_a1_gate.u_gate,0.6170,0.0000,28,5,0.1344,0.0819,0.0045
g_bank[3].u_bank.u_a2_gate.u_gate,0.6170,0.0000,33,9,0.1502,0.1341,0.0047
g_bank[3].u_bank.u_a3_gate.u_gate,0.6170,0.0000,41,13,0.1907,0.2024,0.0045
g_bank[3].u_bank.u_a4_gate.u_gate,0.6170,0.0000,40,13,0.1807,0.1948,0.0047
g_bank[3].u_bank.u_a5_gate.u_gate,0.6170,0.0000,32,9,0.1387,0.1393,0.0043
g_bank[3].u_bank.u_control_gate.u_gate,1.0000,0.0000,4,3,0.0177,0.0571,0.0066
u_input.u_input_gate.u_gate,1.0000,0.0000,47,9,0.2736,0.2049,0.0062
u_kernel.u_control_gate.u_gate,1.0000,0.0000,17,5,0.0724,0.1486,0.0063
u_kernel.u_k1_gate.u_gate,0.6180,0.0000,23,5,0.1228,0.0762,0.0045
u_kernel.u_k2_gate.u_gate,0.6180,0.0000,91,19,0.4829,0.2951,0.0044
u_kernel.u_k3_gate.u_gate,0.6180,0.0000,101,25,0.5125,0.3999,0.0045
u_kernel.u_request_gate.u_gate,0.6180,0.0000,110,21,0.6061,0.3574,0.0045
u_merge.g_pass[0].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0028,0.0004,0.0016
u_merge.g_pass[0].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0095,0.0551,0.0062
u_merge.g_pass[0].pass.out_gate.u_gate,0.0660,0.0000,72,19,0.0366,0.0275,0.0022
u_merge.g_pass[0].pass.pending_gate.u_gate,0.0680,0.0000,70,19,0.0353,0.0288,0.0022
u_merge.g_pass[1].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0028,0.0004,0.0016
u_merge.g_pass[1].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0098,0.0553,0.0063
u_merge.g_pass[1].pass.out_gate.u_gate,0.0660,0.0000,72,19,0.0369,0.0274,0.0022
u_merge.g_pass[1].pass.pending_gate.u_gate,0.0660,0.0000,72,19,0.0356,0.0277,0.0022
u_merge.g_pass[2].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0025,0.0005,0.0016
u_merge.g_pass[2].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0095,0.0549,0.0063
u_merge.g_pass[2].pass.out_gate.u_gate,0.0660,0.0000,72,19,0.0360,0.0272,0.0022
u_merge.g_pass[2].pass.pending_gate.u_gate,0.0660,0.0000,72,19,0.0354,0.0279,0.0022
u_merge.g_pass[3].pass.config_gate.u_gate,0.0040,0.0000,16,5,0.0028,0.0005,0.0016
u_merge.g_pass[3].pass.control_gate.u_gate,1.0000,0.0000,2,3,0.0094,0.0555,0.0061
u_merge.g_pass[3].pass.out_gate.u_gate,0.0660,0.0000,31,9,0.0165,0.0128,0.0021
u_merge.g_pass[3].pass.pending_gate.u_gate,0.0660,0.0000,56,9,0.0288,0.0145,0.0021
u_output.control_gate.u_gate,1.0000,0.0000,1,2,0.0049,0.0353,0.0064
u_output.event_gate.u_gate,0.0620,0.0000,24,5,0.0083,0.0071,0.0021
u_output.lead_gate.u_gate,0.0150,0.0000,28,5,0.0065,0.0018,0.0017
u_output.result_gate.u_gate,0.0040,0.0000,35,9,0.0024,0.0008,0.0016
u_peak_list.control_gate.u_gate,1.0000,0.0000,44,9,0.2085,0.2710,0.0065
u_peak_list.g_slot[0].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0015,0.0015
u_peak_list.g_slot[10].slot_gate.u_gate,0.0020,0.0000,70,21,0.0047,0.0014,0.0015
u_peak_list.g_slot[11].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[12].slot_gate.u_gate,0.0020,0.0000,70,21,0.0046,0.0014,0.0015
u_peak_list.g_slot[13].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0014,0.0015
u_peak_list.g_slot[14].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0015,0.0015
u_peak_list.g_slot[15].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0014,0.0015
u_peak_list.g_slot[16].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[17].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0014,0.0015
u_peak_list.g_slot[18].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0014,0.0015
u_peak_list.g_slot[19].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[1].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[20].slot_gate.u_gate,0.0020,0.0000,70,21,0.0044,0.0014,0.0015
u_peak_list.g_slot[21].slot_gate.u_gate,0.0020,0.0000,70,21,0.0050,0.0014,0.0015
u_peak_list.g_slot[22].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0014,0.0015
u_peak_list.g_slot[23].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0015,0.0015
u_peak_list.g_slot[24].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[25].slot_gate.u_gate,0.0020,0.0000,70,21,0.0044,0.0014,0.0015
u_peak_list.g_slot[26].slot_gate.u_gate,0.0020,0.0000,70,21,0.0044,0.0015,0.0015
u_peak_list.g_slot[27].slot_gate.u_gate,0.0020,0.0000,70,21,0.0042,0.0015,0.0015
u_peak_list.g_slot[28].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[29].slot_gate.u_gate,0.0020,0.0000,70,21,0.0049,0.0015,0.0015
u_peak_list.g_slot[2].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[30].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0015,0.0015
u_peak_list.g_slot[31].slot_gate.u_gate,0.0020,0.0000,70,25,0.0042,0.0016,0.0015
u_peak_list.g_slot[3].slot_gate.u_gate,0.0020,0.0000,70,21,0.0054,0.0015,0.0015
u_peak_list.g_slot[4].slot_gate.u_gate,0.0020,0.0000,70,21,0.0044,0.0014,0.0015
u_peak_list.g_slot[5].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[6].slot_gate.u_gate,0.0020,0.0000,70,21,0.0051,0.0015,0.0015
u_peak_list.g_slot[7].slot_gate.u_gate,0.0020,0.0000,70,21,0.0043,0.0015,0.0015
u_peak_list.g_slot[8].slot_gate.u_gate,0.0020,0.0000,70,21,0.0045,0.0014,0.0015
u_peak_list.g_slot[9].slot_gate.u_gate,0.0020,0.0000,70,21,0.0047,0.0015,0.0015
u_peak_list.read_gate.u_gate,0.0680,0.0000,70,25,0.0406,0.0361,0.0022
u_regs.u_clk_gate.u_gate,1.0000,0.0000,62,19,0.3047,0.4293,0.0064
u_regs.u_hclk_gate.u_gate,1.0000,0.0000,138,37,0.3848,0.4568,0.0035
u_reset_sync.u_clk_gate.u_gate,1.0000,0.0000,2,3,0.0102,0.0548,0.0063
u_scan.compare_gate.u_gate,0.2470,0.0000,195,41,0.3527,0.2549,0.0028
u_scan.control_gate.u_gate,1.0000,0.0000,98,19,0.4635,0.4315,0.0065
u_scan.entry_gate.u_gate,0.2470,0.0000,348,85,0.5288,0.4858,0.0027
u_scan.g_buffer_gate[0].hold_gate.u_gate,0.0020,0.0000,50,9,0.0025,0.0005,0.0015
u_scan.g_buffer_gate[0].touched_gate.u_gate,0.3300,0.0000,128,37,0.1903,0.2747,0.0031
u_scan.g_buffer_gate[1].hold_gate.u_gate,0.0020,0.0000,50,9,0.0015,0.0005,0.0015
u_scan.g_buffer_gate[1].touched_gate.u_gate,0.2920,0.0000,128,37,0.1689,0.2439,0.0030
u_scan.hill_gate.u_gate,0.2470,0.0000,349,88,0.6289,0.5009,0.0028
u_scan.limit_gate.u_gate,0.2470,0.0000,6,3,0.0076,0.0144,0.0027
u_scan.select_gate.u_gate,0.2470,0.0000,293,58,0.5651,0.3387,0.0028
