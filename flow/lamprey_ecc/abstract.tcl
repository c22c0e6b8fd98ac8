# Partition views for the top

source flow/lamprey_ecc/setup.tcl
read_db $::env(PARTITION_DB)
source $platform/setRC.tcl
read_sdc constraints/lamprey_channel.func.sdc

# Write the slow timing model from placement parasitics. The source latency
# is zeroed because the model would otherwise count it into every arc.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lamprey_channel_slow -cell_name lamprey_channel $build/lamprey_channel.lib

# Obstruct every layer that the partition uses
write_abstract_lef -bloat_occupied_layers $build/lamprey_channel.lef
