level,master,cells,mean_load_ff,internal_mw,switching_sink_pins_mw,switching_wire_mw,leakage_mw
1,sg13g2_buf_16,1,183.1,0.0167,0.0027,0.0273,0.0000
1,sg13g2_slgcp_1,2,17.5,0.0027,0.0015,0.0001,0.0000
2,sg13g2_buf_16,3,40.1,0.0245,0.0031,0.0014,0.0000
3,sg13g2_buf_2,2,7.2,0.0025,0.0010,0.0003,0.0000
3,sg13g2_buf_16,5,45.4,0.0162,0.0053,0.0044,0.0000
4,sg13g2_buf_2,30,20.2,0.0000,0.0000,0.0000,0.0000
4,sg13g2_buf_4,2,27.0,0.0000,0.0000,0.0000,0.0000
4,sg13g2_buf_16,2,69.0,0.0324,0.0080,0.0146,0.0000
5,sg13g2_buf_16,3,84.3,0.0485,0.0133,0.0281,0.0000
6,sg13g2_buf_16,5,119.5,0.0815,0.0452,0.0526,0.0000
7,sg13g2_buf_16,17,69.4,0.2715,0.0892,0.1038,0.0001
8,sg13g2_buf_16,33,92.1,0.5364,0.1058,0.3918,0.0002
8,sg13g2_slgcp_1,2,19.7,0.0040,0.0013,0.0003,0.0000
9,sg13g2_buf_16,27,59.0,0.4082,0.0512,0.1716,0.0002
9,sg13g2_slgcp_1,52,19.7,0.0959,0.0202,0.0031,0.0001
10,sg13g2_buf_16,62,137.4,0.1618,0.1067,0.0905,0.0005
10,sg13g2_slgcp_1,59,18.6,0.1572,0.0932,0.0134,0.0001
11,sg13g2_buf_16,325,67.3,1.1901,0.1998,0.4309,0.0026
12,sg13g2_buf_2,321,18.7,0.2244,0.1470,0.1341,0.0003
12,sg13g2_buf_4,563,37.4,0.6222,0.3821,0.5012,0.0011
12,sg13g2_buf_8,414,62.5,0.3048,0.0940,0.2809,0.0017
12,sg13g2_buf_16,9,130.8,0.1096,0.0175,0.1274,0.0001
