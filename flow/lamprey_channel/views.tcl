# Channel hand-off views

set build build/lamprey_channel
set corner $::env(VIEW_CORNER)
set ::env(VIEW_LEVEL) lamprey_channel
set ::env(VIEW_DB) $build/final.odb
set ::env(VIEW_SDC) constraints/lamprey_channel.func.sdc
set ::env(VIEW_DERIVED_SDC) $build/views/lamprey_channel.views.sdc
set ::env(VIEW_SPEF) $build/views/lamprey_channel_$corner.spef
set ::env(VIEW_LIB) $build/lamprey_channel_$corner.lib

# Write the abstract and the netlist once, with the typical corner
if {$corner eq "typical"} {
  set ::env(VIEW_LEF) $build/lamprey_channel.lef
  set ::env(VIEW_NETLIST) $build/views/lamprey_channel.v
}
source flow/common/views.tcl
