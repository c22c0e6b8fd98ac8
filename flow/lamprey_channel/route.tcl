# Channel routing

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/lamprey_channel.func.sdc $build/reports/route_check_setup.txt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set report [open $build/reports/route.txt w]

# Report the worst setup and hold slack at each corner
proc report_slack {title} {
  global report
  puts $report $title
  foreach corner {slow fast} {
    foreach {side word} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
      puts $report [format "  %-4s %-5s worst slack %s ps, tns %.1f ps" $corner $word $slack \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
  }
  flush $report
}

# Route signals on M2 to M5 and clocks on M4 and M5, with the platform's
# capacity adjustment. The partition owns no layer above M5. A heavier
# derating of M2 and M3 overflowed M4 at the east edge, where the center-side
# pins leave on M4.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Free the scan controls, so that repair also covers hold along the chains
unset_case_analysis [get_ports {scan_en test_mode}]

# Route globally. With the stock adjustment the only overflow left is a
# column about 3 um inside the east edge, where the center-side read data
# pins meet their port and hold buffers (channel-route-3 in runs/). It is
# under a tenth of a percent of the demand, so the detailed router, which
# works on real tracks, is left to resolve it; its markers are counted in
# reports/route.txt.
pin_access
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "after global route"

# Repair from global route parasitics, then reroute what moved. Slew is
# repaired with a margin, because extracted slews came out up to 10% above
# the global route's estimate and 40 pins over the limit (channel-signoff-3).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slack "after repair at global route"
unset_case_analysis [get_ports {scan_en test_mode}]

# Save the repaired global route, from which detailed routing can start again
write_db $build/grouted.odb

# Check antennas. The kit's technology LEF gives no antenna rules and the
# library has no diode, so the check must come back empty.
set antenna_nets [check_antennas -report_file $build/reports/antenna.txt]
puts $report "antenna violations after global route: $antenna_nets"
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break an antenna rule, and the library has no diode to repair them"
}

# Route in detail within the layers set above, M1 serving pin access only
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# Count the router's remaining markers
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set channel [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts $report "detailed route markers: $markers"
global_connect

# Write the database before extraction, which drops the router's patches
write_db $build/routed.odb
write_def $build/routed.def

# Extract parasitics and time both corners with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slack "after detailed route, extracted"

close $report
puts [exec cat $build/reports/route.txt]

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/reports/route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/reports/route_hold_paths.txt
