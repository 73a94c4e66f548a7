level,master,cells,mean_load_ff,internal_mw,switching_sink_pins_mw,switching_wire_mw,leakage_mw
1,sg13g2_buf_4,1,33.7,0.0023,0.0009,0.0023,0.0000
1,sg13g2_buf_16,1,186.2,0.0167,0.0027,0.0278,0.0000
2,sg13g2_buf_16,1,22.0,0.0156,0.0027,0.0009,0.0000
2,sg13g2_slgcp_1,2,17.6,0.0027,0.0015,0.0001,0.0000
3,sg13g2_buf_16,3,60.4,0.0252,0.0058,0.0087,0.0000
4,sg13g2_buf_2,2,7.4,0.0025,0.0010,0.0003,0.0000
4,sg13g2_buf_16,6,50.7,0.0323,0.0080,0.0146,0.0000
5,sg13g2_buf_2,30,20.1,0.0000,0.0000,0.0000,0.0000
5,sg13g2_buf_4,2,26.9,0.0000,0.0000,0.0000,0.0000
5,sg13g2_buf_16,3,86.6,0.0485,0.0133,0.0292,0.0000
6,sg13g2_buf_16,5,119.6,0.0815,0.0452,0.0527,0.0000
7,sg13g2_buf_16,17,69.1,0.2714,0.0892,0.1031,0.0001
8,sg13g2_buf_16,33,92.9,0.5366,0.1058,0.3958,0.0002
8,sg13g2_slgcp_1,2,20.0,0.0040,0.0013,0.0003,0.0000
9,sg13g2_buf_16,27,59.6,0.4083,0.0512,0.1737,0.0002
9,sg13g2_slgcp_1,52,19.7,0.0959,0.0202,0.0031,0.0001
10,sg13g2_buf_16,62,137.4,0.1618,0.1067,0.0899,0.0005
10,sg13g2_slgcp_1,59,18.5,0.1572,0.0932,0.0132,0.0001
11,sg13g2_buf_16,325,67.4,1.1902,0.1998,0.4323,0.0026
12,sg13g2_buf_2,321,18.8,0.2244,0.1470,0.1355,0.0003
12,sg13g2_buf_4,563,37.3,0.6221,0.3821,0.5013,0.0011
12,sg13g2_buf_8,414,62.7,0.3048,0.0940,0.2818,0.0017
12,sg13g2_buf_16,9,133.5,0.1097,0.0175,0.1302,0.0001
