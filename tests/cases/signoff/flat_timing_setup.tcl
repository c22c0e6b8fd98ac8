# Setup uncertainty of a whole ck_mem period
# Expect: FAIL setup func SS
set_clock_uncertainty -setup 833 [get_clocks ck_mem]
