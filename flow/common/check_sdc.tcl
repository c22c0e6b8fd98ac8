# SDC check on a synthesized netlist

source flow/common/setup.tcl
set level $::env(LEVEL)
set mode $::env(MODE)

# Link the netlist with any macro views the level needs
set lefs $asap7_lefs
if {[info exists ::env(MACRO_LEFS)]} {
  lappend lefs {*}$::env(MACRO_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}
read_verilog $::env(NETLIST)
link_design $level

read_constraints constraints/$level.$mode.sdc $::env(REPORTS)/sdc_${mode}_check_setup.txt
report_clock_properties
