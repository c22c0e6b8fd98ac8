# Top routing

# Time the top after its ECO at one corner, in a session of its own, from
# the extracted parasitics. With both corners loaded, the divided clocks take
# the slow corner's latency up to the divider at the fast corner too, so
# the figures that count are these.
if {[info exists ::env(TOP_TIMING_CORNER)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set build build/lamprey_ecc
  set corner $::env(TOP_TIMING_CORNER)
  set process [dict get {slow SS fast FF} $corner]
  set_thread_count $::env(FLOW_THREADS)
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
    set sequential build/liberty/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    if {![file exists $sequential]} {
      error "route: $sequential is missing, run the two-corner session first"
    }
    read_liberty $sequential
  }
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_liberty $::env(TOP_CHANNEL_LIB_[string toupper $corner])
  # TOP_TIMING_INPUT names another extracted database, such as routed
  set input [expr {[info exists ::env(TOP_TIMING_INPUT)] ? $::env(TOP_TIMING_INPUT) : "eco"}]
  read_db $build/$input.odb
  read_spef $build/$input.spef
  set ::clock_tree_built 1
  read_sdc constraints/lamprey_ecc.func.sdc

  set report [open $build/reports/route.txt a]
  puts $report "[expr {$input eq "eco" ? "after the ECO" : $input}], extracted, $corner corner alone"
  foreach {side word} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
    puts $report [format "  %-5s worst slack %s ps, tns %.1f ps" $word $slack [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    # Count the failing endpoints inside each partition and in the top
    set counts [dict create]
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set where [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
      dict incr counts [expr {[regexp {^u_channel[0-3]$} $where] ? $where : "top"}]
    }
    if {[dict size $counts]} {
      puts $report "        failing endpoints: [join [lmap {where count} $counts {string cat $where " " $count}] {, }]"
    }
  }
  close $report
  puts [exec cat $build/reports/route.txt]
  set side [dict get {slow max fast min} $corner]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
    > $build/reports/eco_${corner}_paths.txt
  exit
}

# Repair hold at global route and route in detail, in a session with the
# fast corner alone. With both corners loaded, the divided clocks take the
# slow latency up to the divider at the fast corner too, and the hold that
# the clock tree stage repaired from placement estimates read -215 ps at
# global route there (a trial on top-cts-4).
if {[info exists ::env(TOP_ROUTE_DETAIL)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set build build/lamprey_ecc
  set_thread_count $::env(FLOW_THREADS)
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$release
    }
    set sequential build/liberty/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    if {![file exists $sequential]} {
      error "route: $sequential is missing, run the clock tree stage first"
    }
    read_liberty $sequential
  }
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_liberty $::env(TOP_CHANNEL_LIB_FAST)
  read_db $build/grouted.odb
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/lamprey_ecc.func.sdc
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  set block [ord::get_db_block]
  set report [open $build/reports/route.txt a]
  proc report_corner {title} {
    global report
    puts $report "$title, fast corner alone"
    foreach {side word} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
      puts $report [format "  %-5s worst slack %s ps, tns %.1f ps" $word $slack [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    }
    flush $report
  }

  # The same layers and capacity as the first session
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
  pin_access
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/congestion_hold.rpt
  estimate_parasitics -global_routing
  # Read the constraints again now that the parasitics are in, since the
  # port delays follow the mean clock arrival at the registers
  # (at_mean_arrival): read before them, the ck_mem reference came out
  # about 10 ps early, and hold read -59.8 ns tns against -31.0 ns
  # (top-route-10). Only the report below depends on it.
  read_sdc constraints/lamprey_ecc.func.sdc
  report_corner "at global route"

  # Hold is not repaired here. On top-cts-5 it read -162.5 ps (tns
  # -203,078 ps) at global route, against +2.3 ps in the clock stage's
  # placement estimate, and a repair capped at 5% more cells placed about
  # 35 buffers a minute, which would have taken an hour and left most of
  # it. Every miss is left for the timing sessions and sign-off to report.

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

  # Extract the parasitics, which the timing sessions below read
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/routed.spef
  set cell_count 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      incr cell_count
    }
  }
  puts $report "placed cells $cell_count"
  close $report
  puts [exec cat $build/reports/route.txt]

  # Save a picture of the routed top without the power grid
  save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/routed.png
  exit
}

source flow/common/setup.tcl
set build build/lamprey_ecc

# Read the SRAM and partition views at both corners
foreach corner {slow fast} {
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
read_liberty -corner slow $::env(TOP_CHANNEL_LIB_SLOW)
read_liberty -corner fast $::env(TOP_CHANNEL_LIB_FAST)
read_db $build/cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/lamprey_ecc.func.sdc $build/reports/route_check_setup.txt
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

# Route signals on M2 to M7 and clocks on M4 to M7. The partitions'
# abstracts block M1 to M5 over them, so only M6 and M7 cross them, and M6
# is the only horizontal layer that carries the outer partitions' 978
# center-side nets each over the inner ones. M6 and M7 keep their whole
# capacity; with a quarter held back there, M6 overflowed 25,373 times
# over the inner partitions, and 7,434 without (on top-cts-3's placement).
# The router still counts only half of M6 over a partition, 4 of the 8 or
# 9 tracks of a gcell, because M5 below it is a block's obstruction, so it
# reports overflow there that the detailed router, which has every track,
# cleared on top-route-3.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Count the clock nets that keep their non-default rules. On the
# placement over the partitions' pin bands the router routed them in six
# minutes (top-route-5). Over partitions whose center-side pins are spread
# evenly it gave them up one net at a time, each after ten more extra
# iterations (GRT-0273): four nets in 35 minutes on top-route-6, and it
# had not finished after 45 minutes on top-route-1 and -2. TOP_CLOCK_NDR =
# off takes the rules off for such a partition.
set ndr_nets 0
set ndr_off [expr {[info exists ::env(TOP_CLOCK_NDR)] && $::env(TOP_CLOCK_NDR) eq "off"}]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    if {$ndr_off} {
      $net setNonDefaultRule NULL
    }
    incr ndr_nets
  }
}
puts $report [expr {$ndr_off ? "clock nets taken off their non-default rule: $ndr_nets" : "clock nets on a non-default rule: $ndr_nets"}]

# Route globally. Overflow is reported, and left to the detailed router,
# whose markers are counted below. Ten extra iterations are allowed, because
# each took over a minute and 13 had not cleared it (top-route-1).
pin_access
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "after global route"

# Repair setup from global route parasitics in the functional mode, then
# reroute what moved. Hold is left to the next session, with the fast
# corner alone, because with both corners loaded the divided clocks take
# the slow latency up to the divider at the fast corner too.
repair_design
# The div_sync path into the divider can't be repaired by resizing, so the
# repair is bounded in iterations.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "after repair at global route"

# Save the repaired global route, from which the fast corner's session goes on
write_db $build/grouted.odb
close $report
puts [exec cat $build/reports/route.txt]
