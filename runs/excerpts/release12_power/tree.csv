level,master,cells,mean_load_ff,internal_mw,switching_sink_pins_mw,switching_wire_mw,leakage_mw
1,sg13g2_buf_16,1,164.8,0.0166,0.0027,0.0243,0.0000
1,sg13g2_slgcp_1,1,17.6,0.0019,0.0015,0.0001,0.0000
2,sg13g2_buf_16,2,68.5,0.0248,0.0087,0.0073,0.0000
3,sg13g2_buf_16,5,140.5,0.0539,0.0538,0.0183,0.0000
4,sg13g2_buf_16,34,22.4,0.3189,0.0439,0.0371,0.0002
5,sg13g2_buf_16,3,115.7,0.0489,0.0159,0.0409,0.0000
6,sg13g2_buf_16,6,146.6,0.0984,0.0493,0.0946,0.0000
7,sg13g2_buf_16,18,125.5,0.2926,0.0730,0.2966,0.0001
7,sg13g2_slgcp_1,2,19.1,0.0040,0.0013,0.0002,0.0000
8,sg13g2_buf_16,14,147.0,0.2049,0.0490,0.2475,0.0001
8,sg13g2_slgcp_1,54,19.6,0.1012,0.0245,0.0043,0.0001
9,sg13g2_buf_16,64,132.3,0.1876,0.1154,0.1086,0.0005
9,sg13g2_slgcp_1,56,18.5,0.1540,0.1029,0.0144,0.0001
10,sg13g2_buf_16,306,119.2,1.3215,0.9414,0.5037,0.0024
11,sg13g2_buf_16,1311,40.6,5.5992,0.7420,1.1443,0.0105
