# Clock probe: the top's clock arrivals on routed clock nets against the
# clock stage's placement estimate
#
# The clock stage balances its trees on estimated wires (M5's resistance
# for every clock net). On top-route-12 the routed and extracted trees
# departed from that estimate by up to 100 ps at the fast corner
# (top-eco-3), which the global route's parasitics did not show either.
# This probe routes the clock nets alone on the clock stage's database, in
# detail, extracts them, and compares each register's clock arrival with
# the estimate, a corner a session.
#
#   TOP_PROBE_STEP=route           route and extract the clock nets
#   TOP_PROBE_STEP=time            compare at TOP_PROBE_CORNER (slow, fast)
#                                  on clock_probe or TOP_PROBE_INPUT
#
# The other nets are made special while the clock nets are routed, so that
# neither router takes them, and plain again before the database is
# written. Their wires are absent, so the routed clock nets see no
# neighbours: the coupling that a full route adds is not in the probe.

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(TOP_PROBE_BUILD)] ? $::env(TOP_PROBE_BUILD) : "build/lamprey_ecc"}]
set step $::env(TOP_PROBE_STEP)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
file mkdir $build/reports

if {$step eq "route"} {
  # The routers want the command units that a Liberty read sets
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
  }
  read_db $build/cts.odb
  set block [ord::get_db_block]
  set held {}
  set clocks 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {$type eq "CLOCK"} {
      incr clocks
      continue
    }
    $net setSpecial
    lappend held $net
  }
  set report [open $build/reports/clock_probe_route.txt w]
  puts $report "clock nets routed: $clocks, other nets held: [llength $held]"
  # The routing stage's layers and adjustments (flow/lamprey_ecc/route.tcl)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
  pin_access
  global_route -allow_congestion -congestion_report_file $build/reports/clock_probe_congestion.rpt
  detailed_route -output_drc $build/reports/clock_probe_drc.rpt -verbose 0
  foreach net $held {
    $net clearSpecial
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts $report "clock nets with wires after the route: $routed of $clocks"
  write_db $build/clock_probe.odb
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/clock_probe.spef
  close $report
  puts [exec cat $build/reports/clock_probe_route.txt]
  exit
}

if {$step ne "time"} {
  error "clock_probe: TOP_PROBE_STEP is route or time, not $step"
}
set corner $::env(TOP_PROBE_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
  set sequential build/liberty/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  if {![file exists $sequential]} {
    error "clock_probe: $sequential is missing, run the clock stage first"
  }
  read_liberty $sequential
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(TOP_CHANNEL_LIB_[string toupper $corner])
# TOP_PROBE_INPUT names another routed database with its parasitics, such
# as routed (routed.odb, routed.spef), to compare a full route instead
set input [expr {[info exists ::env(TOP_PROBE_INPUT)] ? $::env(TOP_PROBE_INPUT) : "clock_probe"}]
read_db $build/$input.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/lamprey_ecc.func.sdc

# Each register's clock arrival, midway between early and late, in ps,
# keyed by clock and pin name, with the net at its clock pin
proc arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict for {corner time} $corners {
        dict set found [list $clock [sta::get_full_name $pin] [$net getName]] [sta::time_sta_ui $time]
      }
    }
  }
  return $found
}
proc pin_arrivals {} {
  set found {}
  foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
    foreach clock {ck_mem ck_half} {
      set vertex [lindex [[get_pins $partition/$clock] vertices] 0]
      dict for {name corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
          dict set found "$partition/$clock $name" [sta::time_sta_ui $time]
        }
      }
    }
  }
  return $found
}

# The clock stage's estimate: every clock net at M5's resistance
estimate_parasitics -placement
set estimated [arrivals]
set estimated_pins [pin_arrivals]

# The routed clock nets' extracted parasitics
read_spef $build/$input.spef
set routed [arrivals]
set routed_pins [pin_arrivals]

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}
set report [open $build/reports/clock_probe_${input}_$corner.txt w]
puts $report "clock probe on $input at the $corner corner alone: estimate (M5 for every clock net) against the extracted clock nets, ps"

# Group the registers by the kind of net at their clock pin: the leaf
# buffers among far sinks, the off-slot buffers, the partitions' lockup
# latches' buffers, and the tree builder's leaves
set groups [dict create]
set rows {}
dict for {key time} $estimated {
  lassign $key clock pin net_name
  if {![dict exists $routed $key]} {
    error "clock_probe: $pin has no routed arrival"
  }
  set kind [regsub {_?[0-9]+$} $net_name {}]
  if {![regexp {^(leaf_buffered|off_slot)} $kind]} {
    set kind tree
  }
  set difference [expr {[dict get $routed $key] - $time}]
  dict lappend groups [list $clock $kind] [list $time [dict get $routed $key] $difference]
  lappend rows [list $difference $clock $pin $net_name $time [dict get $routed $key]]
}
puts $report [format "  %-7s %-14s %6s %22s %22s %18s" clock leaves registers "estimate mean (range)" "routed mean (range)" "routed - estimate"]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock kind
  set items [dict get $groups $key]
  set e [lmap item $items {lindex $item 0}]
  set r [lmap item $items {lindex $item 1}]
  set d [lmap item $items {lindex $item 2}]
  puts $report [format "  %-7s %-14s %6d %6.1f (%5.1f-%5.1f) %6.1f (%5.1f-%5.1f) %6.1f (%5.1f to %5.1f)" $clock $kind [llength $items] \
    [mean $e] [tcl::mathfunc::min {*}$e] [tcl::mathfunc::max {*}$e] \
    [mean $r] [tcl::mathfunc::min {*}$r] [tcl::mathfunc::max {*}$r] \
    [mean $d] [tcl::mathfunc::min {*}$d] [tcl::mathfunc::max {*}$d]]
}
puts $report "partition clock pins: estimate, routed"
dict for {key time} $estimated_pins {
  puts $report [format "  %-26s %6.1f %6.1f" $key $time [dict get $routed_pins $key]]
}
puts $report "the 30 registers that the route makes latest against the estimate"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 29] {
  lassign $row difference clock pin net time later
  puts $report [format "  %+6.1f %-7s %-55s %-30s %6.1f %6.1f" $difference $clock $pin $net $time $later]
}
puts $report "the 10 that it makes earliest"
foreach row [lrange [lsort -real -increasing -index 0 $rows] 0 9] {
  lassign $row difference clock pin net time later
  puts $report [format "  %+6.1f %-7s %-55s %-30s %6.1f %6.1f" $difference $clock $pin $net $time $later]
}
close $report
puts [exec cat $build/reports/clock_probe_${input}_$corner.txt]
