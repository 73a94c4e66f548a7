gate,master,flops,clock_pin_mw,data_mw,total_mw
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,27,0.1162,0.0381,0.1543
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,5,0.0218,0.0084,0.0302
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0687,0.0188,0.0875
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,16,0.0712,0.0221,0.0934
g_bank[0].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0694,0.0667,0.1362
g_bank[0].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,31,0.0777,0.0680,0.1457
g_bank[0].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_2,2,0.0052,0.0025,0.0077
g_bank[0].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1043,0.0884,0.1926
g_bank[0].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.1009,0.0811,0.1820
g_bank[0].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0831,0.0565,0.1396
g_bank[0].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,4,0.0150,0.0011,0.0161
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0693,0.0307,0.1000
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,16,0.0695,0.0302,0.0997
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,20,0.0885,0.0195,0.1080
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,12,0.0527,0.0193,0.0720
g_bank[1].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0696,0.0627,0.1324
g_bank[1].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0829,0.0692,0.1522
g_bank[1].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1043,0.0858,0.1900
g_bank[1].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.1010,0.0796,0.1805
g_bank[1].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0830,0.0550,0.1380
g_bank[1].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,4,0.0150,0.0016,0.0166
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,14,0.0626,0.0214,0.0840
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,18,0.0779,0.0310,0.1089
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,17,0.0756,0.0208,0.0964
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,15,0.0681,0.0240,0.0920
g_bank[2].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0693,0.0666,0.1359
g_bank[2].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0827,0.0727,0.1554
g_bank[2].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1041,0.0903,0.1943
g_bank[2].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.1008,0.0790,0.1798
g_bank[2].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0829,0.0561,0.1390
g_bank[2].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,4,0.0150,0.0022,0.0173
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,25,0.1108,0.0417,0.1524
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,7,0.0322,0.0067,0.0389
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,17,0.0772,0.0193,0.0965
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,15,0.0681,0.0269,0.0949
g_bank[3].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0691,0.0653,0.1344
g_bank[3].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0825,0.0677,0.1502
g_bank[3].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1040,0.0867,0.1907
g_bank[3].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.1009,0.0798,0.1807
g_bank[3].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0826,0.0561,0.1387
g_bank[3].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,4,0.0150,0.0026,0.0177
u_input.u_input_gate.u_gate,sg13g2_sdfrbpq_1,47,0.1799,0.0937,0.2736
u_kernel.u_control_gate.u_gate,sg13g2_sdfrbpq_1,15,0.0600,0.0038,0.0638
u_kernel.u_control_gate.u_gate,sg13g2_sdfrbpq_2,2,0.0073,0.0013,0.0086
u_kernel.u_k1_gate.u_gate,sg13g2_sdfrbpq_1,23,0.0535,0.0693,0.1228
u_kernel.u_k2_gate.u_gate,sg13g2_sdfrbpq_1,91,0.2173,0.2657,0.4829
u_kernel.u_k3_gate.u_gate,sg13g2_sdfrbpq_1,101,0.2492,0.2633,0.5125
u_kernel.u_request_gate.u_gate,sg13g2_sdfrbpq_1,93,0.2343,0.2295,0.4638
u_kernel.u_request_gate.u_gate,sg13g2_sdfrbpq_2,17,0.0386,0.1037,0.1423
u_merge.g_pass[0].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0026,0.0028
u_merge.g_pass[0].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0008,0.0095
u_merge.g_pass[0].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0219,0.0147,0.0366
u_merge.g_pass[0].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0220,0.0134,0.0353
u_merge.g_pass[1].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0025,0.0028
u_merge.g_pass[1].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0011,0.0098
u_merge.g_pass[1].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0219,0.0149,0.0369
u_merge.g_pass[1].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,71,0.0216,0.0132,0.0348
u_merge.g_pass[1].pass.pending_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0003,0.0005,0.0008
u_merge.g_pass[2].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0022,0.0025
u_merge.g_pass[2].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0007,0.0095
u_merge.g_pass[2].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0220,0.0140,0.0360
u_merge.g_pass[2].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0220,0.0135,0.0354
u_merge.g_pass[3].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0025,0.0028
u_merge.g_pass[3].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0088,0.0006,0.0094
u_merge.g_pass[3].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,31,0.0092,0.0073,0.0165
u_merge.g_pass[3].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,56,0.0168,0.0120,0.0288
u_output.control_gate.u_gate,sg13g2_sdfrbpq_1,1,0.0049,0.0001,0.0049
u_output.event_gate.u_gate,sg13g2_sdfrbpq_1,24,0.0069,0.0013,0.0083
u_output.lead_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0017,0.0048,0.0065
u_output.result_gate.u_gate,sg13g2_sdfrbpq_1,35,0.0005,0.0019,0.0024
u_peak_list.control_gate.u_gate,sg13g2_sdfrbpq_1,42,0.1919,0.0070,0.1989
u_peak_list.control_gate.u_gate,sg13g2_sdfrbpq_2,2,0.0095,0.0002,0.0096
u_peak_list.g_slot[0].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[10].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0040,0.0047
u_peak_list.g_slot[11].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[12].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0040,0.0046
u_peak_list.g_slot[13].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[14].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[15].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[16].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[17].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[18].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[19].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[1].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[20].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0038,0.0044
u_peak_list.g_slot[21].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0050
u_peak_list.g_slot[22].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[23].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0038,0.0045
u_peak_list.g_slot[24].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[25].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0038,0.0044
u_peak_list.g_slot[26].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0044
u_peak_list.g_slot[27].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[28].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[29].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0043,0.0049
u_peak_list.g_slot[2].slot_gate.u_gate,sg13g2_sdfrbpq_1,69,0.0006,0.0036,0.0043
u_peak_list.g_slot[2].slot_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0000,0.0000,0.0000
u_peak_list.g_slot[30].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0039,0.0045
u_peak_list.g_slot[31].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[3].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0047,0.0054
u_peak_list.g_slot[4].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0007,0.0037,0.0044
u_peak_list.g_slot[5].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[6].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[7].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[8].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0039,0.0045
u_peak_list.g_slot[9].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0041,0.0047
u_peak_list.read_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0203,0.0203,0.0406
u_regs.u_clk_gate.u_gate,sg13g2_sdfrbpq_1,62,0.3024,0.0023,0.3047
u_regs.u_hclk_gate.u_gate,sg13g2_sdfrbpq_1,137,0.3816,0.0004,0.3821
u_regs.u_hclk_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0028,0.0000,0.0028
u_reset_sync.u_clk_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0099,0.0003,0.0102
u_scan.compare_gate.u_gate,sg13g2_sdfrbpq_1,194,0.2248,0.1249,0.3497
u_scan.compare_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0011,0.0019,0.0030
u_scan.control_gate.u_gate,sg13g2_sdfrbpq_1,96,0.4183,0.0349,0.4532
u_scan.control_gate.u_gate,sg13g2_sdfrbpq_2,2,0.0094,0.0010,0.0103
u_scan.entry_gate.u_gate,sg13g2_sdfrbpq_1,348,0.3742,0.1547,0.5288
u_scan.g_buffer_gate[0].hold_gate.u_gate,sg13g2_sdfrbpq_1,50,0.0005,0.0020,0.0025
u_scan.g_buffer_gate[0].touched_gate.u_gate,sg13g2_sdfrbpq_1,128,0.1830,0.0073,0.1903
u_scan.g_buffer_gate[1].hold_gate.u_gate,sg13g2_sdfrbpq_1,50,0.0005,0.0010,0.0015
u_scan.g_buffer_gate[1].touched_gate.u_gate,sg13g2_sdfrbpq_1,128,0.1612,0.0077,0.1689
u_scan.hill_gate.u_gate,sg13g2_sdfrbpq_1,349,0.4056,0.2232,0.6289
u_scan.limit_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0057,0.0018,0.0076
u_scan.select_gate.u_gate,sg13g2_sdfrbpq_1,292,0.3263,0.2350,0.5612
u_scan.select_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0010,0.0028,0.0038
