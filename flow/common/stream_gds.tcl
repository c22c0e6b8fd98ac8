# Merge the kit's cell layouts into a routed DEF and write the GDS
#
# stream_gds design def out_dir gds: the DEF is copied into out_dir, a
# folder of its own, because KLayout also reads every LEF in the DEF's
# folder; KLayout's technology is written there with the kit's LEFs named
# from that folder, since a DEF streamed with wrong paths loses its vias
# with only a warning.
proc stream_gds {design def out_dir gds} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  file mkdir $out_dir
  file copy -force $def $out_dir/$design.def
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  set cell_gds {}
  foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $out_dir/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $out_dir
  set status [catch {
    exec klayout -zz \
      -rd design_name=$design \
      -rd in_def=$out_dir/$design.def \
      -rd in_files=[join $cell_gds " "] \
      -rd seal_file= \
      -rd out_file=$gds \
      -rd tech_file=$out_dir/klayout.lyt \
      -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  } message]
  if {$status} {
    error "stream_gds: the GDS merge of $def failed: $message"
  }
}
