# Lamprey-ECC top level, functional mode

source /opt/signoff/sdc.tcl

# ck_mem at its port
create_clock -name ck_mem -period 833 [get_ports ck_mem]

# Divided clocks on the root muxes' outputs. Defined there, and not on the
# counter flops, because the tree builder fails on a clock created at a
# divider's own output and the muxes carry exactly one clock in this mode.
create_generated_clock -name ck_half -source [get_ports ck_mem] -divide_by 2 \
  [get_pins u_clock_root.u_half_mux.u_gate/Y]
create_generated_clock -name ck_qtr -source [get_ports ck_mem] -divide_by 4 \
  [get_pins u_clock_root.u_qtr_mux.u_gate/Y]

set_clock_uncertainty -setup 25 [get_clocks ck_mem]
set_clock_uncertainty -setup 50 [get_clocks ck_half]
set_clock_uncertainty -setup 100 [get_clocks ck_qtr]
set_clock_uncertainty -hold 8 [get_clocks {ck_mem ck_half ck_qtr}]

# Hold the scan controls in their functional state, with ck_shift stopped
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports ck_shift]

# With 16 pending-write entries the partition uses 32 of the SRAM's 64 rows,
# so it ties pw_req_addr[5] to 0 and its timing view has no arc on that pin.
# State the constant, so that the top's address register bit is not taken as
# unconstrained.
set_case_analysis 0 [get_pins {u_channel0/pw_req_addr[5] u_channel1/pw_req_addr[5] u_channel2/pw_req_addr[5] u_channel3/pw_req_addr[5]}]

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

set mem_edge [at_mean_arrival ck_mem]
set half_edge [at_mean_arrival ck_half]
set qtr_edge [at_mean_arrival ck_qtr]

# PHY data and the divider load, 300 ps outside
set phy_inputs [get_ports {phy*_rd_data[*] phy*_rd_valid div_sync}]
set phy_outputs [get_ports {phy*_wr_data[*] phy*_wr_valid}]
set_input_delay {*}$mem_edge -max 300 $phy_inputs
set_input_delay {*}$mem_edge -min 0 $phy_inputs
set_output_delay {*}$mem_edge -max 300 $phy_outputs
set_output_delay {*}$mem_edge -min 0 $phy_outputs

# PHY command, 670 ps outside
set_output_delay {*}$half_edge -max 670 [get_ports {phy*_cmd_*}]
set_output_delay {*}$half_edge -min 0 [get_ports {phy*_cmd_*}]

# Memory controllers, 750 ps outside
set mc_inputs [get_ports -filter "direction == input" {mc*_*}]
set mc_outputs [get_ports -filter "direction == output" {mc*_*}]
set_input_delay {*}$half_edge -max 750 $mc_inputs
set_input_delay {*}$half_edge -min 0 $mc_inputs
set_output_delay {*}$half_edge -max 750 $mc_outputs
set_output_delay {*}$half_edge -min 0 $mc_outputs

# RAS sideband, 1.8 ns outside
set_input_delay {*}$qtr_edge -max 1800 [get_ports ras_ready]
set_input_delay {*}$qtr_edge -min 0 [get_ports ras_ready]
set_output_delay {*}$qtr_edge -max 1800 [get_ports {ras_valid ras_data[*]}]
set_output_delay {*}$qtr_edge -min 0 [get_ports {ras_valid ras_data[*]}]

# Scan ports and scan inputs
# The ports keep the PHY's budget. The scan inputs carry nothing in this
# mode: with scan_en held at 0 every scan flop takes its D input, so no scan
# input reaches a functional register, and the functional equivalence
# check is run with scan_en at 0. The shift mode times the chains.
set_input_delay {*}$mem_edge -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$mem_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$mem_edge -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$mem_edge -min 0 [get_ports {scan_out[*]}]
# Free the scan inputs of each clock's own chain links. The synthesized
# netlist has no scan flops yet, so the procedure may find none.
source constraints/scan_links.tcl
free_scan_links {ck_mem ck_half ck_qtr} ck_mem
bound_partition_scan_links [get_pins {u_channel*/scan_in[*]}]

# Reset ports
# The resets are asynchronous and each enters a two-flop synchronizer, so
# only a bound of one ck_mem cycle to the first stage is kept.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_mem_n rst_half_n rst_qtr_n}]
set_false_path -hold -from [get_ports {rst_mem_n rst_half_n rst_qtr_n}]

# Crossings between ck_mem and ck_half
# Setup stays single-cycle at ck_mem. Each ck_mem register bank below loads
# only at a ck_mem edge that is not a ck_half edge, so its data never changes
# at a shared edge and the hold check that matters is one ck_mem cycle from
# the timer's. Each exception names the RTL assertion that holds the bank to
# that rule. The crossings between ck_half and ck_qtr get hold cells.

# Park results towards the event queue, held by !(mem_phase && cross_load)
# in park_store
set_multicycle_path -hold 1 -start -from [get_cells {u_park_store*.report_*}] -to [get_clocks ck_half]

# Slot release, drop and empty requests into the park store, held by the
# same assertion
set_multicycle_path -hold 1 -end -from [get_clocks ck_half] \
  -to [get_cells {u_park_store*.release_seen* u_park_store*.drop_seen* u_park_store*.empty_seen*}]

# ck_mem reset state towards the persistent-settings clear, held by
# !(mem_phase && mem_load) in reset_bridge
set_multicycle_path -hold 1 -start -from [get_cells {u_reset_bridge.mem_reset_seen* u_reset_bridge.mem_clear_seen*}] -to [get_clocks ck_half]

# ck_qtr level sample towards qtr_phase, held by mem_phase |-> !sample_load
# in clock_root
set_multicycle_path -hold 1 -start -from [get_cells {u_clock_root.qtr_level_sample*}] -to [get_clocks ck_half]
