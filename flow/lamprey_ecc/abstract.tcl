# Partition views for the top

source flow/lamprey_ecc/setup.tcl
read_db $::env(PARTITION_DB)
source $platform/setRC.tcl
read_sdc constraints/lamprey_channel.func.sdc

# Write the slow timing model from placement parasitics. The source latency
# is zeroed because the model would otherwise count it into every arc.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
# Where the partition has its clock trees, the model's arcs include them,
# as in the views written after its routing; otherwise its clocks stay
# ideal. With ideal clocks on a routed partition the arcs left the tree
# out: 114 ps against 395 ps from ck_half to ras_ev_beats[6] at SS
# (top-route-8).
if {[info exists ::env(PARTITION_CLOCKED)] && $::env(PARTITION_CLOCKED)} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name lamprey_channel_slow -cell_name lamprey_channel $build/lamprey_channel.lib

# Take the partition's own abstract where it is given, so that the top is
# built on the LEF handed off with the partition's layout. Otherwise
# obstruct every layer that the partition uses.
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  file copy -force $::env(PARTITION_LEF) $build/lamprey_channel.lef
  # The copy keeps the source's time in whole seconds, which make then
  # reads as older than the source, so it is dated now
  file mtime $build/lamprey_channel.lef [clock seconds]
  puts "abstract: took $::env(PARTITION_LEF)"
} else {
  write_abstract_lef -bloat_occupied_layers $build/lamprey_channel.lef
}
