# Top stage setup

set platform $::env(FLOW_HOME)/platforms/asap7

# Keep the hold check of every scan chain link in the functional
# constraints (constraints/scan_links.tcl), so that each stage's hold
# repair covers the shift paths too
set ::flow_scan_link_hold 1
set build build/lamprey_ecc
set netlist $build/orfs/results/asap7/lamprey_ecc/base/1_2_yosys.v
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# Read the slow corner, where the top's setup is judged
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Port buffer, as in the partition
set port_buffer BUFx4_ASAP7_75t_L

# Convert database units to microns
proc um {dbu_value} {
  return [ord::dbu_to_microns $dbu_value]
}
