# Channel partition placement

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/scan.odb
source $platform/setRC.tcl
read_constraints constraints/lamprey_channel.func.sdc $build/reports/place_check_setup.txt
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]

# Keep room beside the read data and spine pins. Their inputs take about
# 900 hold buffers at the clock stage, which packed the column next to the
# pins to 95% and overflowed global routing there (channel-route-9). The
# placer honours a partial blockage only while it runs, and the legalizer
# reports the taps under it, so it is removed once global placement is done.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set low [$die yMax]
set high 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$bterm getIoType] eq "INPUT" && [$box xMax] == [$die xMax]} {
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
}
if {$high <= $low} {
  error "place: no input pin found on the east edge"
}
set pin_room [odb::dbBlockage_create $block [expr {[$die xMax] - 12 * $dbu}] [expr {$low - 4 * $dbu}] \
  [$die xMax] [expr {$high + 4 * $dbu}]]
$pin_room setMaxDensity 45
puts [format "place: room beside the east inputs from %.2f to %.2f um" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

# Place globally, timing-driven against the 833 ps ck_mem
global_placement -timing_driven -density 0.60
odb::dbBlockage_destroy $pin_room
estimate_parasitics -placement

# Buffer the ports. buffer_ports skips the scan controls because they are
# under case analysis, so those that have loads get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  }
}

# Repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Require every supply pin on its net
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "place: [llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
}

write_db $build/placed.odb
write_def $build/placed.def
estimate_parasitics -placement

# Report cells, area and utilization
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $build/reports/place.txt w]
puts $report [format "placed cells %d (and %d taps)" $cells $taps]
puts $report [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" $cell_area $core_area [expr {100 * $cell_area / $core_area}]]

# Report setup at the slow corner, overall and by clock
puts $report "setup at the slow corner"
puts $report [format "  worst slack %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach clock {ck_mem ck_half} {
  set path [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
  puts $report [format "  %s worst slack %.1f ps" $clock [get_property $path slack]]
}
close $report
puts [exec cat $build/reports/place.txt]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/reports/place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $build/reports/place_endpoints.txt
