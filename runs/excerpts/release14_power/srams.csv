sram,A_MEN,A_REN,A_WEN,B_MEN,B_REN,B_WEN,internal_mw,total_mw
g_bank[0].u_bank.g_buffer[0].u_sram.u_macro,0.4020,0.4020,0.0000,0.4260,0.0000,0.4260,1.2669,1.2694
g_bank[0].u_bank.g_buffer[1].u_sram.u_macro,0.3760,0.3760,0.0000,0.3950,0.0000,0.3950,1.1023,1.1045
g_bank[1].u_bank.g_buffer[0].u_sram.u_macro,0.4010,0.4010,0.0000,0.4260,0.0000,0.4260,1.2664,1.2688
g_bank[1].u_bank.g_buffer[1].u_sram.u_macro,0.3750,0.3750,0.0000,0.3950,0.0000,0.3950,1.0986,1.1010
g_bank[2].u_bank.g_buffer[0].u_sram.u_macro,0.4020,0.4020,0.0000,0.4260,0.0000,0.4260,1.2686,1.2711
g_bank[2].u_bank.g_buffer[1].u_sram.u_macro,0.3750,0.3750,0.0000,0.3950,0.0000,0.3950,1.0991,1.1015
g_bank[3].u_bank.g_buffer[0].u_sram.u_macro,0.4000,0.4000,0.0000,0.4260,0.0000,0.4260,1.2647,1.2671
g_bank[3].u_bank.g_buffer[1].u_sram.u_macro,0.3750,0.3750,0.0000,0.3950,0.0000,0.3950,1.0995,1.1018
