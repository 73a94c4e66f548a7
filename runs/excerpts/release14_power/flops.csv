gate,master,flops,clock_pin_mw,data_mw,total_mw
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,27,0.0453,0.0429,0.0882
g_bank[0].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,5,0.0092,0.0033,0.0125
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,15,0.0237,0.0179,0.0416
g_bank[0].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,17,0.0278,0.0262,0.0540
g_bank[0].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0686,0.0643,0.1329
g_bank[0].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0811,0.0722,0.1533
g_bank[0].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1024,0.0879,0.1903
g_bank[0].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0991,0.0820,0.1810
g_bank[0].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0815,0.0569,0.1384
g_bank[0].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0221,0.0026,0.0246
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,18,0.0318,0.0256,0.0574
g_bank[1].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,14,0.0228,0.0334,0.0562
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,17,0.0276,0.0219,0.0494
g_bank[1].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,15,0.0244,0.0272,0.0516
g_bank[1].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0684,0.0640,0.1324
g_bank[1].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0813,0.0664,0.1477
g_bank[1].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1020,0.0919,0.1940
g_bank[1].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0991,0.0768,0.1759
g_bank[1].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0814,0.0569,0.1384
g_bank[1].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0220,0.0039,0.0259
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,14,0.0247,0.0233,0.0481
g_bank[2].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,18,0.0308,0.0398,0.0706
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,20,0.0329,0.0249,0.0578
g_bank[2].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,12,0.0199,0.0217,0.0417
g_bank[2].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0679,0.0673,0.1352
g_bank[2].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,33,0.0808,0.0718,0.1526
g_bank[2].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1022,0.0878,0.1901
g_bank[2].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0990,0.0796,0.1786
g_bank[2].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0812,0.0576,0.1389
g_bank[2].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0220,0.0034,0.0255
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,24,0.0418,0.0411,0.0829
g_bank[3].u_bank.g_buffer[0].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,8,0.0144,0.0108,0.0252
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0267,0.0200,0.0467
g_bank[3].u_bank.g_buffer[1].u_capture_gate.u_gate,sg13g2_sdfrbpq_2,16,0.0266,0.0279,0.0546
g_bank[3].u_bank.u_a1_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0683,0.0646,0.1329
g_bank[3].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0783,0.0701,0.1483
g_bank[3].u_bank.u_a2_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0028,0.0021,0.0049
g_bank[3].u_bank.u_a3_gate.u_gate,sg13g2_sdfrbpq_1,41,0.1020,0.0906,0.1925
g_bank[3].u_bank.u_a4_gate.u_gate,sg13g2_sdfrbpq_1,40,0.0988,0.0787,0.1774
g_bank[3].u_bank.u_a5_gate.u_gate,sg13g2_sdfrbpq_1,32,0.0811,0.0553,0.1364
g_bank[3].u_bank.u_control_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0221,0.0049,0.0270
u_input.u_input_gate.u_gate,sg13g2_sdfrbpq_1,47,0.1102,0.1006,0.2108
u_kernel.u_control_gate.u_gate,sg13g2_sdfrbpq_1,17,0.0665,0.0033,0.0698
u_kernel.u_k1_gate.u_gate,sg13g2_sdfrbpq_1,23,0.0528,0.0677,0.1206
u_kernel.u_k2_gate.u_gate,sg13g2_sdfrbpq_1,91,0.2138,0.2836,0.4973
u_kernel.u_k3_gate.u_gate,sg13g2_sdfrbpq_1,101,0.2464,0.2549,0.5013
u_kernel.u_request_gate.u_gate,sg13g2_sdfrbpq_1,94,0.2332,0.2262,0.4594
u_kernel.u_request_gate.u_gate,sg13g2_sdfrbpq_2,16,0.0356,0.0928,0.1284
u_merge.g_pass[0].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0025,0.0028
u_merge.g_pass[0].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0086,0.0009,0.0095
u_merge.g_pass[0].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0215,0.0145,0.0360
u_merge.g_pass[0].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0215,0.0134,0.0349
u_merge.g_pass[1].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0024,0.0027
u_merge.g_pass[1].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0008,0.0094
u_merge.g_pass[1].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0216,0.0148,0.0363
u_merge.g_pass[1].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0216,0.0139,0.0355
u_merge.g_pass[2].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0026,0.0029
u_merge.g_pass[2].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0007,0.0094
u_merge.g_pass[2].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0216,0.0140,0.0355
u_merge.g_pass[2].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,72,0.0216,0.0132,0.0348
u_merge.g_pass[3].pass.config_gate.u_gate,sg13g2_sdfrbpq_1,16,0.0003,0.0025,0.0028
u_merge.g_pass[3].pass.control_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0087,0.0007,0.0094
u_merge.g_pass[3].pass.out_gate.u_gate,sg13g2_sdfrbpq_1,31,0.0090,0.0073,0.0163
u_merge.g_pass[3].pass.pending_gate.u_gate,sg13g2_sdfrbpq_1,56,0.0166,0.0123,0.0288
u_output.control_gate.u_gate,sg13g2_sdfrbpq_1,1,0.0049,0.0001,0.0049
u_output.event_gate.u_gate,sg13g2_sdfrbpq_1,24,0.0068,0.0014,0.0082
u_output.lead_gate.u_gate,sg13g2_sdfrbpq_1,28,0.0017,0.0048,0.0064
u_output.result_gate.u_gate,sg13g2_sdfrbpq_1,35,0.0005,0.0020,0.0025
u_peak_list.control_gate.u_gate,sg13g2_sdfrbpq_1,43,0.1949,0.0066,0.2015
u_peak_list.control_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0046,0.0001,0.0047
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
u_peak_list.g_slot[1].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[20].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0039,0.0045
u_peak_list.g_slot[21].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[22].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[23].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[24].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[25].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0039,0.0045
u_peak_list.g_slot[26].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[27].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[28].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[29].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[2].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0043
u_peak_list.g_slot[30].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[31].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0042,0.0048
u_peak_list.g_slot[3].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[4].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[5].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0036,0.0042
u_peak_list.g_slot[6].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0037,0.0043
u_peak_list.g_slot[7].slot_gate.u_gate,sg13g2_sdfrbpq_1,69,0.0006,0.0036,0.0042
u_peak_list.g_slot[7].slot_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0000,0.0000,0.0000
u_peak_list.g_slot[8].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0044,0.0051
u_peak_list.g_slot[9].slot_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0006,0.0042,0.0048
u_peak_list.read_gate.u_gate,sg13g2_sdfrbpq_1,70,0.0199,0.0203,0.0402
u_regs.u_clk_gate.u_gate,sg13g2_sdfrbpq_1,56,0.0003,0.0043,0.0047
u_regs.u_clk_sync_gate.u_gate,sg13g2_sdfrbpq_1,6,0.0289,0.0006,0.0294
u_regs.u_hclk_gate.u_gate,sg13g2_sdfrbpq_1,133,0.0003,0.0004,0.0007
u_regs.u_hclk_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0000,0.0000,0.0000
u_regs.u_hclk_sync_gate.u_gate,sg13g2_sdfrbpq_1,4,0.0111,0.0000,0.0111
u_reset_sync.u_clk_gate.u_gate,sg13g2_sdfrbpq_1,2,0.0098,0.0000,0.0099
u_scan.compare_gate.u_gate,sg13g2_sdfrbpq_1,194,0.2209,0.1236,0.3445
u_scan.compare_gate.u_gate,sg13g2_sdfrbpq_2,1,0.0011,0.0017,0.0028
u_scan.control_gate.u_gate,sg13g2_sdfrbpq_1,94,0.4027,0.0355,0.4382
u_scan.control_gate.u_gate,sg13g2_sdfrbpq_2,4,0.0182,0.0019,0.0201
u_scan.entry_gate.u_gate,sg13g2_sdfrbpq_1,345,0.3643,0.1543,0.5186
u_scan.entry_gate.u_gate,sg13g2_sdfrbpq_2,3,0.0031,0.0016,0.0047
u_scan.g_buffer_gate[0].hold_gate.u_gate,sg13g2_sdfrbpq_1,50,0.0005,0.0010,0.0014
u_scan.g_buffer_gate[0].touched_gate.u_gate,sg13g2_sdfrbpq_1,128,0.1793,0.0074,0.1867
u_scan.g_buffer_gate[1].hold_gate.u_gate,sg13g2_sdfrbpq_1,50,0.0005,0.0012,0.0016
u_scan.g_buffer_gate[1].touched_gate.u_gate,sg13g2_sdfrbpq_1,128,0.1580,0.0076,0.1656
u_scan.hill_gate.u_gate,sg13g2_sdfrbpq_1,349,0.3985,0.2243,0.6228
u_scan.limit_gate.u_gate,sg13g2_sdfrbpq_1,3,0.0029,0.0009,0.0039
u_scan.limit_gate.u_gate,sg13g2_sdfrbpq_2,3,0.0027,0.0008,0.0035
u_scan.select_gate.u_gate,sg13g2_sdfrbpq_1,293,0.3211,0.2384,0.5596
