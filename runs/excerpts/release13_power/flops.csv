gate,master,flops,clock_pin_mw,data_mw,total_mw
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,25,0.0420,0.0377,0.0798
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,7,0.0124,0.0081,0.0205
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,15,0.0239,0.0184,0.0423
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,17,0.0279,0.0256,0.0535
g_bank[0].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0684,0.0638,0.1322
g_bank[0].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0809,0.0721,0.1530
g_bank[0].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1028,0.0878,0.1906
g_bank[0].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0989,0.0817,0.1807
g_bank[0].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0814,0.0572,0.1386
g_bank[0].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0221,0.0026,0.0247
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,21,0.0364,0.0331,0.0695
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,11,0.0182,0.0244,0.0426
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,17,0.0275,0.0213,0.0488
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,15,0.0243,0.0254,0.0497
g_bank[1].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0681,0.0639,0.1320
g_bank[1].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0814,0.0665,0.1479
g_bank[1].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1023,0.0909,0.1933
g_bank[1].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0991,0.0766,0.1756
g_bank[1].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0813,0.0570,0.1383
g_bank[1].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0221,0.0039,0.0260
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,15,0.0262,0.0256,0.0518
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,17,0.0292,0.0354,0.0646
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,19,0.0310,0.0248,0.0559
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,13,0.0218,0.0215,0.0433
g_bank[2].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0678,0.0669,0.1347
g_bank[2].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0808,0.0722,0.1530
g_bank[2].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1022,0.0882,0.1904
g_bank[2].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0988,0.0799,0.1788
g_bank[2].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0812,0.0573,0.1386
g_bank[2].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0220,0.0035,0.0255
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,20,0.0350,0.0347,0.0696
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,12,0.0212,0.0177,0.0389
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,17,0.0282,0.0209,0.0491
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,15,0.0250,0.0271,0.0522
g_bank[3].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0678,0.0641,0.1319
g_bank[3].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0781,0.0700,0.1480
g_bank[3].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0028,0.0021,0.0049
g_bank[3].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1024,0.0891,0.1915
g_bank[3].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0989,0.0785,0.1773
g_bank[3].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0811,0.0552,0.1363
g_bank[3].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0220,0.0049,0.0269
u_input.u_input_gate.u_gate,sg13g2_sdfrbpq_1,47,0.1100,0.1010,0.2110
u_kernel.u_control_gate.u_gate,sg13g2_sdfrbpq_1,17,0.0666,0.0033,0.0699
u_kernel.u_k1_gate.u_gate,sg13g2_sdfrbpq_1,23,0.0527,0.0677,0.1204
u_kernel.u_k2_gate.u_gate,sg13g2_sdfrbpq_1,90,0.2118,0.2774,0.4892
u_kernel.u_k2_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0022,0.0057,0.0079
u_kernel.u_k3_gate.u_gate,sg13g2_sdfrbpq_1,101,0.2464,0.2554,0.5017
u_kernel.u_request_gate.u_gate,sg13g2_sdfrbpq_1,95,0.2353,0.2322,0.4675
u_kernel.u_request_gate.u_gate,sg13g2_sdfrbpq_2,15,0.0334,0.0862,0.1196
u_merge.g_pass[0].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0025,0.0028
u_merge.g_pass[0].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0086,0.0009,0.0095
u_merge.g_pass[0].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0215,0.0146,0.0361
u_merge.g_pass[0].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0215,0.0134,0.0349
u_merge.g_pass[1].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0024,0.0027
u_merge.g_pass[1].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0008,0.0094
u_merge.g_pass[1].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0216,0.0148,0.0363
u_merge.g_pass[1].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0215,0.0139,0.0355
u_merge.g_pass[2].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0026,0.0029
u_merge.g_pass[2].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0008,0.0094
u_merge.g_pass[2].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0215,0.0140,0.0355
u_merge.g_pass[2].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0216,0.0131,0.0347
u_merge.g_pass[3].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0025,0.0028
u_merge.g_pass[3].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0007,0.0094
u_merge.g_pass[3].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,31,0.0090,0.0073,0.0163
u_merge.g_pass[3].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,56,0.0165,0.0123,0.0288
u_output.control_gate.u_gate,sg13g2_sdfrbpq_1,1,0.0049,0.0001,0.0049
u_output.event_gate.u_gate,sg13g2_sdfrbpq_1,24,0.0068,0.0013,0.0082
u_output.lead_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0017,0.0048,0.0064
u_output.result_gate.u_gate,sg13g2_sdfrbpq_1,35,0.0005,0.0020,0.0025
u_peak_list.control_gate.u_gate,sg13g2_sdfrbpq_1,43,0.1947,0.0066,0.2014
u_peak_list.control_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0047,0.0001,0.0047
u_peak_list.g_slot[0].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0040,0.0046
u_peak_list.g_slot[10].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[11].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0038,0.0044
u_peak_list.g_slot[12].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0039,0.0045
u_peak_list.g_slot[13].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0042,0.0048
u_peak_list.g_slot[14].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[15].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0045,0.0051
u_peak_list.g_slot[16].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[17].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[18].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[19].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[1].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[20].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0039,0.0045
u_peak_list.g_slot[21].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[22].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[23].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[24].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[25].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0039,0.0045
u_peak_list.g_slot[26].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[27].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[28].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[29].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[2].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[30].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[31].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0042,0.0048
u_peak_list.g_slot[3].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[4].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0044
u_peak_list.g_slot[5].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[6].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[7].slot_gate.u_gate,sg13g2_sdfrbpq_1,68,0.0006,0.0036,0.0042
u_peak_list.g_slot[7].slot_gate.u_gate,sg13g2_sdfrbpq_2,2,0.0000,0.0000,0.0000
u_peak_list.g_slot[8].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[9].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0042,0.0048
u_peak_list.read_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0199,0.0202,0.0401
u_regs.u_clk_gate.u_gate,sg13g2_sdfrbpq_1,56,0.0003,0.0043,0.0046
u_regs.u_clk_sync_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0288,0.0006,0.0294
u_regs.u_hclk_gate.u_gate,sg13g2_sdfrbpq_1,133,0.0002,0.0004,0.0007
u_regs.u_hclk_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0000,0.0000,0.0000
u_regs.u_hclk_sync_gate.u_gate,sg13g2_sdfrbpq_1,4,0.0111,0.0000,0.0111
u_reset_sync.u_clk_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0098,0.0000,0.0098
u_scan.compare_gate.u_gate,sg13g2_sdfrbpq_1,194,0.2210,0.1224,0.3434
u_scan.compare_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0011,0.0018,0.0029
u_scan.control_gate.u_gate,sg13g2_sdfrbpq_1,94,0.4028,0.0355,0.4383
u_scan.control_gate.u_gate,sg13g2_sdfrbpq_2,4,0.0181,0.0020,0.0200
u_scan.entry_gate.u_gate,sg13g2_sdfrbpq_1,345,0.3641,0.1544,0.5185
u_scan.entry_gate.u_gate,sg13g2_sdfrbpq_2,3,0.0032,0.0017,0.0048
u_scan.g_buffer_gate[0].hold_gate.u_gate,sg13g2_sdfrbpq_1,50,0.0005,0.0010,0.0014
u_scan.g_buffer_gate[0].touched_gate.u_gate,sg13g2_sdfrbpq_1,128,0.1793,0.0075,0.1868
u_scan.g_buffer_gate[1].hold_gate.u_gate,sg13g2_sdfrbpq_1,50,0.0005,0.0012,0.0016
u_scan.g_buffer_gate[1].touched_gate.u_gate,sg13g2_sdfrbpq_1,128,0.1579,0.0076,0.1655
u_scan.hill_gate.u_gate,sg13g2_sdfrbpq_1,349,0.3980,0.2247,0.6227
u_scan.limit_gate.u_gate,sg13g2_sdfrbpq_1,3,0.0029,0.0009,0.0039
u_scan.limit_gate.u_gate,sg13g2_sdfrbpq_2,3,0.0027,0.0008,0.0035
u_scan.select_gate.u_gate,sg13g2_sdfrbpq_1,293,0.3211,0.2392,0.5603
