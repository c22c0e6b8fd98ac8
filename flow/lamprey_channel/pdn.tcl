# Channel partition power grid

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/floorplan.odb

# Connect every cell's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, and M5 stripes that are the
# partition's supply pins. No M4 stripes are drawn, because they sit over the
# rails and block the rails' via stacks to M5 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# Require both nets in one piece from the taps to the pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
