# Every cell and wire in channel 3 three times as slow
# Expect: FAIL skew ck_mem SS
set_timing_derate -early -cell_delay 3.0 [get_cells u_channel3/*]
set_timing_derate -late -cell_delay 3.0 [get_cells u_channel3/*]
