# Clock gates and delay cells are instantiated in the RTL wrappers. Keep them
# through synthesis, although the platform lists the clock gate as dont_use.
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_dlygate4sd3_1
