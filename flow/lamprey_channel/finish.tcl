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

# Write KLayout's technology with the kit's LEFs named from the DEF's folder,
# because KLayout resolves them from there and a DEF streamed with wrong
# paths loses its vias with only a warning
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build

# Merge the kit's cell layouts into the routed DEF
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set status [catch {
  exec klayout -zz \
    -rd design_name=lamprey_channel \
    -rd in_def=$build/final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$build/final.gds \
    -rd tech_file=$build/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
} message]
if {$status} {
  error "finish: the GDS merge failed: $message"
}
puts "finish: wrote $build/final.gds"
