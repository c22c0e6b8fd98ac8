# Clock-path slew limit of 5 ps on every clock
# Expect: FAIL lamprey_channel func SS ck_mem
set_max_transition -clock_path 5 [all_clocks]
