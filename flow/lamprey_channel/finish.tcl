# Channel fill and GDS

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/eco_vt.odb

# Fill every gap in the rows with fillers of each Vt, since a gap takes the
# implant of its neighbours. Decap cells are left out, because their metal,
# placed after routing, can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def

# Merge the kit's cell layouts into the routed DEF
source flow/common/stream_gds.tcl
stream_gds lamprey_channel $build/final.def $build/merge $build/final.gds
puts "finish: wrote $build/final.gds"
