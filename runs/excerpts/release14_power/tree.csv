level,master,cells,mean_load_ff,internal_mw,switching_sink_pins_mw,switching_wire_mw,leakage_mw
1,sg13g2_buf_4,1,33.9,0.0023,0.0009,0.0023,0.0000
1,sg13g2_buf_16,1,181.1,0.0167,0.0027,0.0270,0.0000
2,sg13g2_buf_16,1,20.6,0.0156,0.0027,0.0007,0.0000
2,sg13g2_slgcp_1,2,18.6,0.0027,0.0015,0.0001,0.0000
3,sg13g2_buf_16,3,59.8,0.0252,0.0058,0.0085,0.0000
4,sg13g2_buf_2,2,8.1,0.0025,0.0010,0.0005,0.0000
4,sg13g2_buf_16,6,51.2,0.0322,0.0080,0.0127,0.0000
5,sg13g2_buf_2,31,19.6,0.0000,0.0000,0.0000,0.0000
5,sg13g2_buf_4,1,29.1,0.0000,0.0000,0.0000,0.0000
5,sg13g2_buf_16,3,87.7,0.0486,0.0133,0.0298,0.0000
6,sg13g2_buf_16,5,122.9,0.0816,0.0452,0.0554,0.0000
7,sg13g2_buf_16,17,72.2,0.2714,0.0892,0.1118,0.0001
8,sg13g2_buf_16,33,91.4,0.5360,0.1066,0.3872,0.0002
8,sg13g2_slgcp_1,2,19.6,0.0040,0.0013,0.0003,0.0000
9,sg13g2_buf_16,27,59.8,0.4086,0.0505,0.1749,0.0002
9,sg13g2_slgcp_1,53,19.3,0.0991,0.0228,0.0034,0.0001
10,sg13g2_buf_16,63,135.5,0.1773,0.1093,0.0868,0.0005
10,sg13g2_slgcp_1,58,18.6,0.1535,0.0906,0.0137,0.0001
11,sg13g2_buf_16,325,67.8,1.1904,0.2039,0.4242,0.0026
12,sg13g2_buf_2,314,18.3,0.2168,0.1417,0.1219,0.0003
12,sg13g2_buf_4,566,36.8,0.6320,0.3778,0.5124,0.0011
12,sg13g2_buf_8,425,63.1,0.3234,0.1025,0.2907,0.0018
12,sg13g2_buf_16,9,136.5,0.1157,0.0183,0.1404,0.0001
