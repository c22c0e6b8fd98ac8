# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks from the top's clock root, both rising at 0
create_clock -name ck_mem -period 833 [get_ports ck_mem]
create_clock -name ck_half -period 1666 [get_ports ck_half]
set_clock_uncertainty -setup 25 [get_clocks ck_mem]
set_clock_uncertainty -setup 50 [get_clocks ck_half]
set_clock_uncertainty -hold 8 [get_clocks {ck_mem ck_half}]

# Hold the scan controls in their functional state
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set mem_edge [at_mean_arrival ck_mem]
set half_edge [at_mean_arrival ck_half]

# PHY read and write data
# The top takes 50 ps of every PHY and memory controller budget for its port
# buffer, under 10 um of wire and the difference between the two levels'
# mean clock arrivals.
set_input_delay {*}$mem_edge -max 350 [get_ports {phy_rd_data[*] phy_rd_valid}]
set_input_delay {*}$mem_edge -min 0 [get_ports {phy_rd_data[*] phy_rd_valid}]
set_output_delay {*}$mem_edge -max 350 [get_ports {phy_wr_data[*] phy_wr_valid}]
set_output_delay {*}$mem_edge -min 0 [get_ports {phy_wr_data[*] phy_wr_valid}]

# PHY command, the top's 670 ps and its 50 ps
set_output_delay {*}$half_edge -max 720 [get_ports {phy_cmd_valid phy_cmd_write phy_cmd_addr[*]}]
set_output_delay {*}$half_edge -min 0 [get_ports {phy_cmd_valid phy_cmd_write phy_cmd_addr[*]}]

# Memory controller, the top's 750 ps and its 50 ps
set mc_inputs [get_ports {mc_cmd_valid mc_cmd_op[*] mc_cmd_addr[*] mc_cmd_tag[*] mc_wr_valid mc_wr_data[*]}]
set mc_outputs [get_ports {mc_cmd_ready mc_wr_ready mc_rd_valid mc_rd_data[*] mc_rd_tag[*] mc_rd_status[*] mc_rd_last}]
set_input_delay {*}$half_edge -max 800 $mc_inputs
set_input_delay {*}$half_edge -min 0 $mc_inputs
set_output_delay {*}$half_edge -max 800 $mc_outputs
set_output_delay {*}$half_edge -min 0 $mc_outputs

# Ports toward the top's center
# The partition keeps 200 ps of a ck_mem cycle and 400 ps of a ck_half cycle
# for its pin register and buffer. The rest, after the setup uncertainty,
# carries the outer partitions' signals over the inner one to the center.
# The pending-write read data leaves the read-data register at the top's
# SRAM, so its maximum comes from the top's routed arrivals and its minimum,
# like every other input that a top register launches, is 0, as the design
# plan derives them under Port budgets.
set_input_delay {*}$mem_edge -max 450 [get_ports {pw_rd_valid pw_rd_data[*]}]
set_input_delay {*}$mem_edge -min 0 [get_ports {pw_rd_valid pw_rd_data[*]}]
set mem_center [get_ports {pw_req_valid pw_req_write pw_req_addr[*] pw_req_data[*] park_valid park_row[*] park_data[*] park_flags[*]}]
set_output_delay {*}$mem_edge -max 608 $mem_center
set_output_delay {*}$mem_edge -min 0 $mem_center
set half_center_inputs [get_ports {scrub_req scrub_force scrub_addr[*] cfg_done cfg_lane_map[*]}]
set_input_delay {*}$half_edge -max 1216 $half_center_inputs
set_input_delay {*}$half_edge -min 0 $half_center_inputs
set half_center_outputs [get_ports {ras_ev_valid ras_ev_fail ras_ev_kind[*] ras_ev_addr[*] ras_ev_beats[*] ras_ev_corr[*] scrub_ack cfg_valid cfg_data[*]}]
set_output_delay {*}$half_edge -max 1216 $half_center_outputs
set_output_delay {*}$half_edge -min 0 $half_center_outputs

# Resets, in-reset flags and half_phase
# These come from the top's spine at the center, so they take the center
# ports' budgets.
set_input_delay {*}$mem_edge -max 608 [get_ports {rst_mem_n mem_in_reset half_phase}]
set_input_delay {*}$mem_edge -min 0 [get_ports {rst_mem_n mem_in_reset half_phase}]
set_input_delay {*}$half_edge -max 1216 [get_ports {rst_half_n half_in_reset}]
set_input_delay {*}$half_edge -min 0 [get_ports {rst_half_n half_in_reset}]

# Scan ports and scan inputs
# The ports keep the ck_mem budget of the center ports. The scan inputs
# carry nothing in this mode: with scan_en held at 0 every scan flop takes
# its D input, so no scan input reaches a functional register, and the
# functional equivalence check is run with scan_en at 0. The shift mode
# times the chains.
set_input_delay {*}$mem_edge -max 608 [get_ports {scan_in[*]}]
set_input_delay {*}$mem_edge -min 0 [get_ports {scan_in[*]}]
# A scan output ends at the top's lockup latch beside the pin, so it takes
# the top's own scan port budget
set_output_delay {*}$mem_edge -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$mem_edge -min 0 [get_ports {scan_out[*]}]
# Free the scan inputs of each clock's own chain links. The synthesized
# netlist has no scan flops yet, so the procedure may find none.
source constraints/scan_links.tcl
free_scan_links {ck_mem ck_half} ck_mem

# Crossings between ck_mem and ck_half
# Setup stays single-cycle at ck_mem. Each ck_mem register bank below loads
# only at a ck_mem edge that is not a ck_half edge, so its data never changes
# at a shared edge and the hold check that matters is one ck_mem cycle from
# the timer's. Each exception names the RTL assertion that holds the bank to
# that rule.

# In-reset flag of the ck_mem domain, read by the ck_half readies, held by
# mem_flag_stable in lamprey_channel
set_multicycle_path -hold 1 -start -from [get_cells {mem_flag*}] -to [get_clocks ck_half]

# Host words towards the read return, held by host_word_stable and
# host_valid_stable in rd_path
set_multicycle_path -hold 1 -start -from [get_cells {u_rd_path.hw_*}] -to [get_clocks ck_half]

# Forward buffer rows towards the read return, held by forward_rows_stable
# in pending_port
set_multicycle_path -hold 1 -start -from [get_cells {u_pending_port.g_row*row_data* u_pending_port.row_captured*}] -to [get_clocks ck_half]

# Pending-write slot and its copy gate into the SRAM port, held by
# port_stable in pending_port
set_multicycle_path -hold 1 -end -from [get_clocks ck_half] \
  -to [get_cells {u_pending_port.port_* u_pending_port.copy_data* u_pending_port.u_copy_gate*}]

# Forward buffer state, cleared from the ck_half slot, held by
# forward_rows_stable in pending_port
set_multicycle_path -hold 1 -end -from [get_clocks ck_half] -to [get_cells {u_pending_port.row_captured*}]

# PHY write command and host word into the encoder, held by launch_stable
# and write_word_stable in write_path
set_multicycle_path -hold 1 -end -from [get_clocks ck_half] \
  -to [get_cells {u_write_path.launch_seen* u_write_path.write_word*}]
