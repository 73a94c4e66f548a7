sram,A_MEN,A_REN,A_WEN,B_MEN,B_REN,B_WEN,internal_mw,total_mw
g_bank[0].u_bank.g_buffer[0].u_sram.u_macro,0.4020,0.4020,0.0000,0.4260,0.0000,0.4260,1.2667,1.2690
g_bank[0].u_bank.g_buffer[1].u_sram.u_macro,0.3760,0.3760,0.0000,0.3950,0.0000,0.3950,1.1020,1.1043
g_bank[1].u_bank.g_buffer[0].u_sram.u_macro,0.4010,0.4010,0.0000,0.4260,0.0000,0.4260,1.2662,1.2685
g_bank[1].u_bank.g_buffer[1].u_sram.u_macro,0.3750,0.3750,0.0000,0.3950,0.0000,0.3950,1.0983,1.1008
g_bank[2].u_bank.g_buffer[0].u_sram.u_macro,0.4020,0.4020,0.0000,0.4260,0.0000,0.4260,1.2684,1.2708
g_bank[2].u_bank.g_buffer[1].u_sram.u_macro,0.3750,0.3750,0.0000,0.3950,0.0000,0.3950,1.0989,1.1013
g_bank[3].u_bank.g_buffer[0].u_sram.u_macro,0.4000,0.4000,0.0000,0.4260,0.0000,0.4260,1.2645,1.2668
g_bank[3].u_bank.g_buffer[1].u_sram.u_macro,0.3750,0.3750,0.0000,0.3950,0.0000,0.3950,1.0992,1.1017
