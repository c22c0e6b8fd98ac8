# Top power grid

source flow/lamprey_ecc/setup.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the mesh up with the bumps
# The sign-off configuration puts the VDD bumps over x = 12.5 + 50k um and
# the VSS bumps over x = 37.5 + 50k um, in rows at y = 35, 85 and 135 um, so
# each net's M9 straps run under its bump columns. M8 alternates the nets
# every 12.5 um, with VDD straps on the bump rows. Offsets count from the
# core's corner to the first strap's center.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set mesh_width 1.6
set m9_offset [expr {12.5 - $core_x0}]
set m8_offset [expr {10.0 - $core_y0}]

# Draw the rails and core straps
# M5 stops at the partitions, whose own M5 carries their supply pins, so
# M6 crosses them and M7 to M9 run over the whole block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {5.4 - 0.544}] -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {12.5 - $mesh_width}] -pitch 25.0 \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {25.0 - $mesh_width}] -pitch 50.0 \
  -offset $m9_offset -starts_with POWER

# Connect the core layers
# The cut pitches keep pdngen's via arrays inside the deck's V6 and V8
# spacing rules, which the flow's own checks don't see.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins from the core's M5
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# Reach the partitions' M5 supply pins from the core's M6
define_pdn_grid -name partition -macro -cells lamprey_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# Require every supply pin on a connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/pdn_$net.rpt
}

write_db $build/pdn.odb
