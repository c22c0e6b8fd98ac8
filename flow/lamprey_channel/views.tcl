# Channel hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/lamprey_channel
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
file mkdir $build/views build/liberty

# Copy a sequential view with the clock gate's falling arc made
# unconditional, as the flow and sign-off read it
proc gate_fixed_view {path} {
  set copy build/liberty/[file tail $path]
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

# Read this corner's views of every Vt
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
  read_liberty [gate_fixed_view $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}
read_db $build/final.odb
source $platform/setRC.tcl

# Extract this corner's parasitics. The kit has one set of extraction
# rules, so the corners' SPEF files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/lamprey_channel_$corner.spef
read_spef $build/views/lamprey_channel_$corner.spef

# Derive the constraints without set_driving_cell, which write_timing_model
# would count into every arc from a clock port
set channel [open constraints/lamprey_channel.func.sdc]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$dropped == 0} {
  error "views: the functional SDC has no set_driving_cell line to drop"
}
set derived $build/views/lamprey_channel.views.sdc
set channel [open $derived w]
puts $channel "# Derived from constraints/lamprey_channel.func.sdc without set_driving_cell"
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $derived

# Free the scan controls, so that the model also carries the scan arcs
# that the top's shift mode times
unset_case_analysis [get_ports {scan_en test_mode}]

# Write the timing model of this corner
write_timing_model -library_name lamprey_channel_$corner -cell_name lamprey_channel $build/lamprey_channel_$corner.lib
puts "views: wrote $build/lamprey_channel_$corner.lib"

# Write the abstract and the netlist once, with the typical corner
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/lamprey_channel.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {SPACER|WELLTAP|ENDCAP} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/views/lamprey_channel.v
  puts "views: wrote $build/lamprey_channel.lef and $build/views/lamprey_channel.v"
}
