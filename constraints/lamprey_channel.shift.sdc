# Channel partition, scan shift mode

source /opt/signoff/sdc.tcl

# The top's root muxes put ck_shift on both clock pins
create_clock -name ck_shift -period 10000 [get_ports {ck_mem ck_half}]
set_clock_uncertainty -setup 100 [get_clocks ck_shift]
set_clock_uncertainty -hold 8 [get_clocks ck_shift]

# Hold the scan controls in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The top's reset synchronizers hold every partition reset and in-reset
# flag inactive while test_mode is 1 (reset_sync drives clear_n as
# ~clear_copy | test_mode and in_reset as flag_copy & !test_mode), so these
# pins are constant in this mode. Timed as inputs with a zero minimum, they
# drew hold buffers at the fast corner that cost the functional setup of
# rst_mem_n at the slow corner (channel-signoff-8).
set_case_analysis 1 [get_ports {rst_mem_n rst_half_n}]
set_case_analysis 0 [get_ports {mem_in_reset half_in_reset}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set shift_edge [at_mean_arrival ck_shift]

# Every other port on ck_shift
# The top gives the tester 3000 ps at its ports and keeps 1000 ps for its
# own chain wiring and skew, so the partition sees 4000 ps.
set shift_inputs [get_ports -filter "direction == input" {phy_* mc_* pw_* scrub_* cfg_* rst_* *_in_reset half_phase scan_in[*]}]
set shift_outputs [get_ports -filter "direction == output" {phy_* mc_* pw_* park_* ras_ev_* scrub_* cfg_* scan_out[*]}]
set_input_delay {*}$shift_edge -max 4000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 4000 $shift_outputs
set_output_delay {*}$shift_edge -min 0 $shift_outputs

