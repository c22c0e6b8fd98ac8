# ck_half root mux ten times as slow
# Expect: FAIL ck_mem to ck_half SS
set_timing_derate -early -cell_delay 10.0 [get_cells u_clock_root.u_half_mux.u_gate]
set_timing_derate -late -cell_delay 10.0 [get_cells u_clock_root.u_half_mux.u_gate]
