# Timing views of one level and corner

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set copies [expr {[info exists ::env(VIEW_LIBERTY_COPIES)] ? $::env(VIEW_LIBERTY_COPIES) : "build/liberty"}]
file mkdir $copies
foreach name {VIEW_SPEF VIEW_DERIVED_SDC VIEW_LIB VIEW_LEF VIEW_NETLIST VIEW_PHYSICAL_NETLIST} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    file mkdir [file dirname $::env($name)]
  }
}

# Copy a sequential view with the clock gate's falling arc made
# unconditional, as the flow and sign-off read it
proc gate_fixed_view {path} {
  global copies
  set copy $copies/[file tail $path]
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

# Read the macros' views, at the top the SRAMs and the partition's view of
# this corner
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach path $::env(VIEW_MACRO_LIBS) {
    read_liberty $path
  }
}
read_db $::env(VIEW_DB)
source $platform/setRC.tcl

# Extract this corner's parasitics. The kit has one set of extraction
# rules, so the corners' SPEF files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# Derive the constraints without set_driving_cell, which write_timing_model
# would count into every arc from a clock port
set source_sdc $::env(VIEW_SDC)
set channel [open $source_sdc]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$dropped == 0} {
  error "views: $source_sdc has no set_driving_cell line to drop"
}
# Keep the scan paths, which the functional mode declares false, so that
# the model carries the arcs that the next level times in shift mode
set freed [regsub -all -line {^free_scan_links .*$} $text {} text]
if {$freed != 1} {
  error "views: expected one free_scan_links line in $source_sdc, found $freed"
}
set derived $::env(VIEW_DERIVED_SDC)
set channel [open $derived w]
puts $channel "# Derived from $source_sdc without set_driving_cell or the scan false path"
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $derived

# Free the scan controls, so that the model also carries the scan arcs
# that the next level times in shift mode
unset_case_analysis [get_ports {scan_en test_mode}]

# Write the timing model of this corner
set lib $::env(VIEW_LIB)
write_timing_model -library_name ${level}_$corner -cell_name $level $lib
puts "views: wrote $lib"

# Write the abstract and the netlists where they are asked for
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
if {[info exists ::env(VIEW_PHYSICAL_NETLIST)]} {
  write_verilog $::env(VIEW_PHYSICAL_NETLIST)
  puts "views: wrote $::env(VIEW_PHYSICAL_NETLIST) with the physical cells"
}
if {[info exists ::env(VIEW_NETLIST)]} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {SPACER|WELLTAP|ENDCAP} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
  puts "views: wrote $::env(VIEW_NETLIST) without fill, decap, tap and end cells"
}
