# Lamprey-ECC top level, scan shift mode

source /opt/signoff/sdc.tcl

# ck_shift replaces all three clocks at the root muxes
create_clock -name ck_shift -period 10000 [get_ports ck_shift]
set_clock_uncertainty -setup 100 [get_clocks ck_shift]
set_clock_uncertainty -hold 8 [get_clocks ck_shift]

# Hold the scan controls in shift, with ck_mem stopped
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports ck_mem]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so their arcs and checks carry 10%
set fakerams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $fakerams
set_timing_derate -late -cell_delay 1.10 $fakerams
set_timing_derate -early -cell_check 1.10 $fakerams
set_timing_derate -late -cell_check 1.10 $fakerams

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ras_valid ras_data[*]}]

set shift_edge [at_mean_arrival ck_shift]

# Every data port on ck_shift, with 3000 ps for the tester
set shift_inputs [get_ports -filter "direction == input" {phy*_* mc*_* ras_* div_sync scan_in[*]}]
set shift_outputs [get_ports -filter "direction == output" {phy*_* mc*_* ras_* scan_out[*]}]
set_input_delay {*}$shift_edge -max 3000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 3000 $shift_outputs
set_output_delay {*}$shift_edge -min 0 $shift_outputs

# Reset ports
# test_mode holds the synchronized resets inactive in shift, and the ports
# still enter their synchronizers, so the same bound as in func is kept.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_mem_n rst_half_n rst_qtr_n}]
set_false_path -hold -from [get_ports {rst_mem_n rst_half_n rst_qtr_n}]

# With 16 pending-write entries the partition uses 32 of the SRAM's 64 rows,
# so it ties pw_req_addr[5] to 0 and its timing view has no arc on that pin.
# State the constant, so that the top's address register bit is not taken as
# unconstrained.
set_case_analysis 0 [get_pins {u_channel0/pw_req_addr[5] u_channel1/pw_req_addr[5] u_channel2/pw_req_addr[5] u_channel3/pw_req_addr[5]}]
