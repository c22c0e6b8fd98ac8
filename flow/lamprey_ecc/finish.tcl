# Top fill and GDS

source flow/common/setup.tcl
set build build/lamprey_ecc

# Stop before any work if a layout to merge is missing
set channel_gds $::env(TOP_CHANNEL_GDS)
set channel_lef $::env(TOP_CHANNEL_LEF)
foreach {what path} [list "partition GDS (TOP_CHANNEL_GDS)" $channel_gds "partition LEF (TOP_CHANNEL_LEF)" $channel_lef] {
  if {![file isfile $path]} {
    error "finish: the $what $path does not exist. Build the partition with 'make channel-views channel-finish',\
      or name its layout on the command line."
  }
}

read_db $build/eco.odb
set block [ord::get_db_block]

# Fill every gap in the rows with fillers of each Vt, since a gap takes the
# implant of its neighbours. Decap cells are left out, because their metal,
# placed after routing, can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def

# Merge from a folder of its own. KLayout also reads every LEF in the DEF's
# folder, and the top's build folder holds the abstract's copy of the
# partition LEF, which then came in twice ("Duplicate MACRO name").
set merge $build/merge
file mkdir $merge
file copy -force $build/final.def $merge/final.def

# Write KLayout's technology with the LEFs named from the DEF's folder,
# because KLayout resolves them from there and a DEF streamed with wrong
# paths loses its vias with only a warning
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne "lamprey_channel" && $master ni $srams} {
    lappend srams $master
    lappend lefs $platform/lef/$master.lef
  }
}
lappend lefs [file normalize $channel_lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $merge/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $merge

# Merge the kit's cell layouts and the partition's layout into the routed
# DEF. The kit has no layout for the fakeram SRAMs, so their cells stay
# empty, as they do in the kit's own designs.
set layouts [list $channel_gds]
foreach vt {L R SL} {
  lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach sram $srams {
  if {[llength [glob -nocomplain $platform/gds/$sram.gds*]]} {
    error "finish: the kit now has a layout of $sram, which the merge must take"
  }
}
set ::env(GDS_ALLOW_EMPTY) "^([join $srams |])\$"
set status [catch {
  exec klayout -zz \
    -rd design_name=lamprey_ecc \
    -rd in_def=$merge/final.def \
    -rd in_files=[join $layouts " "] \
    -rd seal_file= \
    -rd out_file=$build/final.gds \
    -rd tech_file=$merge/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
} message]
if {$status} {
  error "finish: the GDS merge failed: $message"
}
puts "finish: wrote $build/final.gds with [file tail $channel_gds] and empty cells for [join $srams {, }]"
