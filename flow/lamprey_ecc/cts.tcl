# Top clock trees

# Repair hold at one corner, in a session of its own, on the database that
# the two-corner session below leaves. With both corners loaded, the divided
# clocks take the slow corner's latency up to the divider at the fast corner
# too. That showed ck_half 78 ps behind ck_mem there, against 13 ps at the
# slow corner, and ran hold repair out of buffers (RSZ-0060).
if {[info exists ::env(TOP_HOLD_CORNER)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set build build/lamprey_ecc
  set corner $::env(TOP_HOLD_CORNER)
  set process [dict get {slow SS fast FF} $corner]
  set_thread_count $::env(FLOW_THREADS)
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111

  # Read this corner's views. The sequential views are the copies with the
  # clock gate's arc fixed that the two-corner session wrote.
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
    set sequential build/liberty/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    if {![file exists $sequential]} {
      error "cts: $sequential is missing, run the two-corner session first"
    }
    read_liberty $sequential
  }
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_liberty $::env(TOP_CHANNEL_LIB_[string toupper $corner])
  read_db $build/cts_setup.odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc constraints/lamprey_ecc.func.sdc
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  estimate_parasitics -placement

  # Report the worst slack of this corner alone
  set report [open $build/reports/cts.txt a]
  proc report_corner {title} {
    global report corner
    puts $report "$title, $corner corner alone"
    foreach {side word} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
      puts $report [format "  %-5s worst slack %s ps, tns %.1f ps" $word $slack [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    }
    flush $report
  }
  report_corner "before hold repair"

  # Most misses are the partitions' pin registers behind input ports, whose
  # minimum delay is zero, and the crossings into ck_qtr. At 900 ps of
  # insertion a full repair took 12,851 buffers, with no room in port bands
  # sized for the port buffers alone (top-cts-3, DPL-0036). The bands now
  # have room for two hold buffers an input, and the logic stays in the
  # slot. The repair is capped at a fifth of the cells; a miss that is left
  # is reported.
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose} message]} {
    puts "cts: hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  global_connect
  report_corner "after hold repair"
  set cell_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      incr cell_count
    }
  }
  puts $report "placed cells $cell_count"
  close $report
  puts [exec cat $build/reports/cts.txt]
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
    > $build/reports/cts_hold_paths.txt
  write_db $build/cts.odb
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
read_db $build/stitched.odb
source $platform/setRC.tcl
read_constraints constraints/lamprey_ecc.func.sdc $build/reports/cts_check_setup.txt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/reports/cts.txt w]
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set partition_clocks {ck_mem ck_half}
set delay_cell BUFx4_ASAP7_75t_L

# Name the root mux of each clock, and the driver that each clock's tree
# starts from
set root_muxes [dict create \
  ck_mem u_clock_root.u_mem_match.u_mux.u_gate \
  ck_half u_clock_root.u_half_mux.u_gate \
  ck_qtr u_clock_root.u_qtr_mux.u_gate]
set root_pins $root_muxes
proc root_net {clock} {
  global block root_pins
  return [[[$block findInst [dict get $root_pins $clock]] findITerm Y] getNet]
}

# Convert database units to microns
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Read a partition view's internal clock latency at one corner, in ps: the
# mean of its shortest and longest clock tree path for a rising edge
proc view_latency {path clock} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "cts: $path has no pin $clock"
  }
  set body [string range $text $start [expr {$start + 1000}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "cts: $path gives no $kind rise value on $clock"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set view_latencies [dict create]
foreach corner {slow fast} view [list $::env(TOP_CHANNEL_LIB_SLOW) $::env(TOP_CHANNEL_LIB_FAST)] {
  foreach clock $partition_clocks {
    dict set view_latencies $corner $clock [view_latency $view $clock]
  }
}
puts $report "partition view latency: $view_latencies"

# Clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {name clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "cts: no $clock arrival at $name at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Arrivals at the top's registers, in ps, SRAMs, partitions, lockup
# latches and the divider's own flops left out
proc register_arrivals {clock corner} {
  global divider_net
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst findITerm CLK] getNet] ne $divider_net && ![string match lockup_* [$inst getName]]} {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report each clock's insertion delay and skew at the top's registers and
# at the partitions' flops, seen through the views' latency
proc report_clocks {title} {
  global report partitions partition_clocks view_latencies
  puts $report $title
  foreach clock {ck_mem ck_half ck_qtr} {
    foreach corner {slow fast} {
      set times [register_arrivals $clock $corner]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      puts $report [format "  %-7s %-4s registers  insertion %6.1f ps, earliest %6.1f, latest %6.1f, skew %5.1f ps, %d registers" \
        $clock $corner [mean $times] $earliest $latest [expr {$latest - $earliest}] [llength $times]]
      if {$clock in $partition_clocks} {
        set flops {}
        foreach partition $partitions {
          set arrival [pin_arrival $partition/$clock $clock $corner]
          lappend flops [expr {$arrival + [dict get $view_latencies $corner $clock]}]
          puts $report [format "  %-7s %-4s %-10s pin %6.1f ps, flops %6.1f ps" $clock $corner $partition $arrival [lindex $flops end]]
        }
        set all [concat $times $flops]
        puts $report [format "  %-7s %-4s partition flops from %6.1f to %6.1f ps, skew with the top's registers %5.1f ps" \
          $clock $corner [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
          [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      }
    }
  }
  flush $report
}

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

# Find whether a clock pin's fanout reaches a partition, through buffers,
# inverters and clock gates only
proc reaches_partition {iterm} {
  global partitions
  set inst [$iterm getInst]
  if {[$inst getName] in $partitions} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load getIoType] eq "INPUT" && [reaches_partition $load]} {
        return 1
      }
    }
  }
  return 0
}

# Drive each tree from a BUFx24 beside its root mux, in the clock root's
# fence. The AO22x2 muxes are the kit's strongest, and driving the tree
# roots and feeds 78 um away they cost about 240 ps at SS (top-route-3).
set fence [$block findGroup clock_root]
dict for {clock mux} $root_muxes {
  set net [[[$block findInst $mux] findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $loads -location [center [$block findInst $mux]] \
    -buffer_name ${clock}_root_driver -net_name ${clock}_root
  set driver [[lindex [lsearch -all -inline -not [[[[$block findInst $mux] findITerm Y] getNet] getITerms] \
    [[$block findInst $mux] findITerm Y]] 0] getInst]
  $fence addInst $driver
  dict set root_pins $clock [$driver getName]
}

# Size the divider. Its SDFHx1 flops took 96 ps from clock to output at SS
# and drove the muxes through an INVx1 outside the fence (top-route-3).
# Stronger SLVT flops and inverters, kept in the fence, take the divided
# branches from the ck_mem mux to their root drivers in about 100 ps.
set divider_net [[[$block findInst u_clock_root.u_mem_mux.u_gate] findITerm Y] getNet]
set flop_master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
set inverter_master [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
set divider_cells 0
foreach iterm [$divider_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $flop_master
  incr divider_cells
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set gate [$load getInst]
    if {[$load getIoType] eq "INPUT" && [string match INV* [[$gate getMaster] getName]]} {
      set fed [[$gate findITerm Y] getNet]
      foreach next [$fed getITerms] {
        if {[[$next getInst] getName] in [dict values $root_muxes]} {
          $gate swapMaster $inverter_master
          if {[$gate getGroup] eq "NULL"} {
            $fence addInst $gate
          }
          incr divider_cells
        }
      }
    }
  }
}
puts $report "divider cells sized: $divider_cells"

# Match the ck_mem branch to the divided ones at SS. The matched delay's
# buffer takes the size that brings the ck_mem root driver's input closest
# to the divided roots' mean, judged with the root drivers in place.
set match [$block findInst u_clock_root.u_mem_match.u_buffer]
detailed_placement
set ::clock_tree_built 1
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set best ""
foreach candidate {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
  HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL} {
  $match swapMaster [[ord::get_db] findMaster $candidate]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach corner {slow fast} {
    foreach clock {ck_mem ck_half ck_qtr} {
      dict set arrivals $corner $clock [pin_arrival [dict get $root_pins $clock]/A $clock $corner]
    }
  }
  set gaps [lmap corner {slow fast} {expr {[dict get $arrivals $corner ck_mem] \
    - ([dict get $arrivals $corner ck_half] + [dict get $arrivals $corner ck_qtr]) / 2}}]
  puts $report [format "  matched delay %-22s ck_mem minus divided %6.1f ps slow, %6.1f ps fast, ck_half root at %6.1f ps slow" \
    $candidate {*}$gaps [dict get $arrivals slow ck_half]]
  if {$best eq "" || abs([lindex $gaps 0]) < abs([lindex $best 1])} {
    set best [list $candidate [lindex $gaps 0]]
  }
}
$match swapMaster [[ord::get_db] findMaster [lindex $best 0]]
estimate_parasitics -placement
unset ::clock_tree_built
unset_propagated_clock [all_clocks]
puts $report "matched delay buffer: [lindex $best 0]"
flush $report

# Take the SRAM and partition clock pins off the clock nets. The tree
# builder would put them on one tree with the clock gates, ahead of the
# registers that feed them, and reach the partitions only at the end of
# the register tree.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "lamprey_channel"} {
    set clock_pin [$inst findITerm clk]
    lappend srams [list $inst [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
foreach partition $partitions {
  foreach clock $partition_clocks {
    [[$block findInst $partition] findITerm $clock] disconnect
  }
}
set lockups {}
foreach inst [$block getInsts] {
  if {[string match lockup_* [$inst getName]]} {
    lappend lockups $inst
    [$inst findITerm CLK] disconnect
  }
}
puts $report "SRAM clock pins taken off the tree: [llength $srams]"

# Drive every gated branch from an ICGx4 at the center of its registers.
# Placement leaves the ICGx1 of the RTL wrapper near its enable logic, and
# on one branch it drove the wire to its registers with 1 ns of slew.
set gated_nets {}
set icg_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$net getName]
  set x 0.0
  set y 0.0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [$iterm getInst]
    }
  }
  foreach sink $sinks {
    lassign [center $sink] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  $inst swapMaster $icg_master
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
detailed_placement
puts $report "clock gates moved to their registers: [llength $gated_nets]"

# Estimate clock wires as M5, on which the trunks are routed. The
# platform's default clock RC is about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Feed each partition clock pin from its root net through BUFx24 stations
# on free ground: the entry channel at the slot's south corner on the
# partition's side, and for an outer partition the channel between it and
# the inner one, each at the height of the south band, where the clock pins
# stand. Placed every 60 um along the straight line instead, the feeds ran
# under the south SRAM row, and legalizing moved their buffers up to 80 um
# away, so that a feed took about 80 ps a stage and the pins came 450 to
# 540 ps after the root at the slow corner (top-cts-3). One buffer at the
# root drives the four feeds, because the root mux is a weak AO22x2, and
# with every feed on it the pins came 200 ps late.
set partition_boxes [lmap partition $partitions {[$block findInst $partition] getBBox}]
set slot_x0 [um [[lindex $partition_boxes 1] xMax]]
set slot_x1 [um [[lindex $partition_boxes 2] xMin]]
set station_y [expr {[um [[$block getCoreArea] yMin]] + 1.0}]
set stations [dict create \
  u_channel0 [list [expr {$slot_x0 + 5.0}] [expr {([um [[lindex $partition_boxes 0] xMax]] + [um [[lindex $partition_boxes 1] xMin]]) / 2}]] \
  u_channel1 [list [expr {$slot_x0 + 5.0}]] \
  u_channel2 [list [expr {$slot_x1 - 5.0}]] \
  u_channel3 [list [expr {$slot_x1 - 5.0}] [expr {([um [[lindex $partition_boxes 2] xMax]] + [um [[lindex $partition_boxes 3] xMin]]) / 2}]]]
set repeaters 0
foreach clock $partition_clocks {
  set pins [lmap partition $partitions {[$block findInst $partition] findITerm $clock}]
  foreach pin $pins {
    $pin connect [root_net $clock]
  }
  estimate_parasitics -placement
  lassign [center [$block findInst [dict get $root_pins $clock]]] root_x root_y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [lmap partition $partitions {string cat $partition/$clock}] \
    -location [list $root_x $root_y] -buffer_name ${clock}_feed_root -net_name ${clock}_fed
  # Keep it in the clock root's fence: legalized among the spine's logic,
  # it went 78 um north, and the root mux then drove that wire, which cost
  # about 260 ps at the slow corner before the first station
  set feed_root [[[[$block findInst u_channel0] findITerm $clock] getNet] getFirstOutput]
  [$block findGroup clock_root] addInst [$feed_root getInst]
  foreach partition $partitions {
    set step 0
    foreach x [dict get $stations $partition] {
      incr step
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [list $partition/$clock] -location [list $x $station_y] \
        -buffer_name ${partition}_${clock}_feed_$step -net_name ${partition}_${clock}_fed_$step
      incr repeaters
    }
  }
}
puts $report "partition feed buffers: $repeaters"
detailed_placement

detailed_placement

# Build the trees of the three root nets and the gated nets only, without
# the tree builder's latency balancing. Left to itself, it also buffers the
# short nets of the divider and the matched delay, and delays the register
# tree to the latency of the clock gates' branches. The trees are balanced
# below instead.
set tree_nets [concat [lmap clock {ck_mem ck_half ck_qtr} {[root_net $clock] getName}] $gated_nets]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -delay_buffer_derate 0 \
  -repair_clock_nets

# Propagate the clocks through the new trees
set ::clock_tree_built 1
estimate_parasitics -placement
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

report_clocks "after clock_tree_synthesis"


# Delay registers that arrive early. Gated branches and sinks left on trunk
# nets arrive ahead of the rest. Registers more than 50 ps ahead of their
# clock's 90th percentile at the slow corner are brought up to it, the
# early registers of one leaf net sharing a chain of buffers placed at their
# center. The divider's flops on the root net stay where they are, since
# the divided clocks start from them.
set trimmed 0
for {set pass 0} {$pass < 3} {incr pass} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set early_pins [dict create]
  set targets [dict create]
  foreach clock {ck_mem ck_half ck_qtr} {
    set times [lsort -real [register_arrivals $clock slow]]
    set target [lindex $times [expr {int(0.9 * [llength $times])}]]
    dict set targets $clock $target
    dict for {pin corners} [dict get $latencies $clock] {
      set time [sta::time_sta_ui [dict get $corners slow]]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$time < $target - 50.0 && [[$inst findITerm CLK] getNet] ne $divider_net} {
        dict lappend early_pins [[[$inst findITerm CLK] getNet] getName] [list $pin $time $target]
      }
    }
  }
  if {![dict size $early_pins]} {
    break
  }
  dict for {net items} $early_pins {
    set gap [expr {[lindex $items 0 2] - [mean [lmap item $items {lindex $item 1}]]}]
    set count [expr {max(1, int($gap / 24.0))}]
    set x 0.0
    set y 0.0
    foreach item $items {
      lassign [center [sta::sta_to_db_inst [[lindex $item 0] instance]]] item_x item_y
      set x [expr {$x + $item_x / [llength $items]}]
      set y [expr {$y + $item_y / [llength $items]}]
    }
    set pins [lmap item $items {get_full_name [lindex $item 0]}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clock_trim_$trimmed -net_name clock_trim_net_$trimmed
      incr trimmed
    }
  }
  estimate_parasitics -placement
  puts "cts: trim pass $pass, targets $targets, $trimmed buffers so far"
}
puts $report "trim buffers added ahead of early registers: $trimmed"
detailed_placement
estimate_parasitics -placement
report_clocks "after trimming early registers"

# Delay each clock's register branches at the root, and each partition's
# clock pin, until the top's registers of all three clocks and the
# partitions' flops arrive together at the slow corner. One BUFx4 adds about
# 24 ps there, so a gap of half that is left.
set added 0
for {set pass 0} {$pass < 8} {incr pass} {
  set late [dict create]
  foreach clock {ck_mem ck_half ck_qtr} {
    dict set late register $clock [mean [register_arrivals $clock slow]]
  }
  foreach clock $partition_clocks {
    foreach partition $partitions {
      dict set late $partition $clock \
        [expr {[pin_arrival $partition/$clock $clock slow] + [dict get $view_latencies slow $clock]}]
    }
  }
  set target 0.0
  dict for {where clocks} $late {
    dict for {clock time} $clocks {
      set target [expr {max($target, $time)}]
    }
  }
  set inserted 0
  dict for {clock time} [dict get $late register] {
    if {$target - $time <= 12.0} {
      continue
    }
    set net [root_net $clock]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![reaches_partition $iterm]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $loads]} {
      error "cts: $clock has no register branch at its root to delay"
    }
    set location [center [$block findInst [dict get $root_pins $clock]]]
    for {set step 0} {$step < max(1, int(($target - $time) / 24.0))} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
        -buffer_name ${clock}_register_delay_$added -net_name ${clock}_register_delayed_$added
      incr added
      incr inserted
    }
  }
  foreach partition $partitions {
    foreach clock $partition_clocks {
      if {$target - [dict get $late $partition $clock] <= 12.0} {
        continue
      }
      set pin [[$block findInst $partition] findITerm $clock]
      set box [$pin getBBox]
      set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[um [$box yMin]] - 1.0}]]
      for {set step 0} {$step < max(1, int(($target - [dict get $late $partition $clock]) / 24.0))} {incr step} {
        insert_buffer -buffer_cell $delay_cell -load_pins [list $partition/$clock] -location $location \
          -buffer_name ${partition}_${clock}_delay_$added -net_name ${partition}_${clock}_delayed_$added
        incr added
        incr inserted
      }
    }
  }
  estimate_parasitics -placement
  if {!$inserted} {
    break
  }
}
puts $report "balance buffers added: $added"

# Clock each lockup latch from the ck_mem pin of the partition ahead of it.
# The latch then closes before that partition's flops launch, by their
# own tree's latency, and opens half a cycle later for the next level.
foreach latch $lockups {
  if {![regexp {^lockup_(u_channel\d)_} [$latch getName] -> partition]} {
    error "cts: lockup latch [$latch getName] names no partition"
  }
  [$latch findITerm CLK] connect [[[$block findInst $partition] findITerm ck_mem] getNet]
}
puts $report "lockup latches clocked from their partitions' ck_mem feeds: [llength $lockups]"
detailed_placement
estimate_parasitics -placement

# Feed each SRAM clock pin from the start of the ck_mem register tree
# through a BUFx12 every 60 um, then delay it until it leads its input
# registers by 25 to 55 ps at the fast corner. The fakeram needs 50 ps of
# hold at every corner, and the lead saves hold buffers there. Hung on the
# leaves above its registers instead, each SRAM came up to 270 ps late.
proc input_registers {name} {
  global input_registers_of
  if {[info exists input_registers_of($name)]} {
    return $input_registers_of($name)
  }
  set registers [dict create]
  foreach start [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only -flat] {
    if {[sta::object_type $start] eq "Pin"} {
      dict set registers [get_full_name [$start instance]] 1
    }
  }
  set input_registers_of($name) $registers
  return $registers
}

proc sram_lead {name latencies} {
  set registers [input_registers $name]
  set arrivals {}
  dict for {pin corners} [dict get $latencies ck_mem] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend arrivals [sta::time_sta_ui [dict get $corners fast]]
    }
  }
  if {![llength $arrivals]} {
    error "cts: no ck_mem register feeds $name"
  }
  return [expr {[tcl::mathfunc::min {*}$arrivals] - [pin_arrival $name/clk ck_mem fast]}]
}

# Find the net below the register delays at a root
proc register_root {clock} {
  set net [root_net $clock]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![reaches_partition $iterm]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || ![string match "${clock}_register_delay_*" [$next getName]]} {
      return $net
    }
    set net [[$next findITerm Y] getNet]
  }
}

set sram_root [register_root ck_mem]
set sram_pins {}
foreach item $srams {
  set inst [lindex $item 0]
  [$inst findITerm clk] connect $sram_root
  lappend sram_pins "[$inst getName]/clk"
}
estimate_parasitics -placement
lassign [center [$block findInst [dict get $root_pins ck_mem]]] root_x root_y
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $sram_pins -location [list $root_x $root_y] \
  -buffer_name sram_feed_root -net_name sram_fed
set sram_feeds 0
foreach item $srams {
  set inst [lindex $item 0]
  set box [[$inst findITerm clk] getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
  set steps [expr {max(1, int(ceil($length / 60.0)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {$root_x + $fraction * ($pin_x - $root_x)}]
    set y [expr {$root_y + $fraction * ($pin_y - $root_y)}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list "[$inst getName]/clk"] -location [list $x $y] \
      -buffer_name sram_feed_$sram_feeds -net_name sram_fed_$sram_feeds
    incr sram_feeds
  }
}
estimate_parasitics -placement

# Delay each SRAM clock at its pin. One BUFx4 adds about 15 ps at the fast
# corner.
set sram_delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set inserted 0
  foreach item $srams {
    set inst [lindex $item 0]
    set name [$inst getName]
    set lead [sram_lead $name $latencies]
    if {$lead <= 55.0} {
      continue
    }
    set box [[$inst findITerm clk] getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    for {set step 0} {$step < max(1, int(($lead - 40.0) / 15.0))} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $name/clk] -location $location \
        -buffer_name sram_delay_$sram_delays -net_name sram_delayed_$sram_delays
      incr sram_delays
      incr inserted
    }
  }
  estimate_parasitics -placement
  if {!$inserted} {
    break
  }
}
puts $report "SRAM feed buffers: $sram_feeds, delay buffers: $sram_delays"
detailed_placement
estimate_parasitics -placement
report_clocks "after balancing, SRAMs on the register tree"

# Report the div_sync register, which hangs on the ordinary ck_mem tree.
# Its port budget counts from the registers' mean arrival, and it loads the
# divider's flops at the root in the next cycle, which the clock budget
# leaves about 200 ps of setup at SS.
set sync_flop ""
foreach inst [$block getInsts] {
  if {[string match {u_clock_root.div_sync_seen*} [$inst getName]]} {
    set sync_flop $inst
  }
}
if {$sync_flop eq ""} {
  error "cts: no div_sync register in u_clock_root"
}
set sync_pin "[$sync_flop getName]/CLK"
puts $report [format "div_sync register: clock at %.1f ps slow, %.1f ps fast" \
  [pin_arrival $sync_pin ck_mem slow] [pin_arrival $sync_pin ck_mem fast]]
flush $report

# Report each SRAM's lead over its input registers at the fast corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach item $srams {
  set name [[lindex $item 0] getName]
  puts $report [format "  SRAM %-45s leads its input registers by %5.1f ps at the fast corner" $name [sram_lead $name $latencies]]
}
flush $report

# Reorder every chain segment by clock tree leaf. Hold along a chain needs
# no buffer where both flops hang on one leaf net, while a link between two
# leaves sees their skew and the variation on both branches. A segment
# keeps its flops and its ends, its leaf groups walked north up the west
# half of its extent and back south down the east half, and the flops of a
# group row by row.
proc chain_segments {index} {
  global block partitions
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set net ""
  foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set segments {}
  set flops {}
  set head ""
  set from_flop 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set buffer [expr {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]}]
      if {$pin eq "SI"} {
        set next [list flop $iterm]
      } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
        set next [list latch $iterm]
      } elseif {$pin eq "scan_in\[$index\]" && [$inst getName] in $partitions} {
        set next [list partition $iterm]
      } elseif {$buffer && [[$inst findITerm Y] getNet] eq $port_net} {
        set next [list port $iterm]
      } elseif {$buffer && !$from_flop && $next eq ""} {
        set next [list buffer $iterm]
      }
    }
    set kind ""
    lassign $next kind iterm
    if {$kind eq "flop"} {
      if {![llength $flops]} {
        set head $net
      }
      lappend flops [$iterm getInst]
      set net [[[$iterm getInst] findITerm QN] getNet]
      set from_flop 1
      continue
    }
    if {$kind eq "buffer"} {
      set net [[[$iterm getInst] findITerm Y] getNet]
      continue
    }
    if {$kind eq "latch"} {
      set net [[[$iterm getInst] findITerm Q] getNet]
      continue
    }
    if {$kind ni {partition port}} {
      error "cts: chain $index ends on net [$net getName]"
    }
    if {[llength $flops]} {
      lappend segments [list $head $flops $iterm]
    }
    set flops {}
    set from_flop 0
    if {$kind eq "port"} {
      break
    }
    set net [[[$iterm getInst] findITerm "scan_out\[$index\]"] getNet]
  }
  return $segments
}

set chain_file [open $build/chains.txt]
set chain_header [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) domain (\S+)} $line -> index domain]} {
    dict set chain_header $index $domain
  }
}
close $chain_file
set leaf_links 0
set chain_orders [dict create]
for {set index 0} {$index < 16} {incr index} {
  set order_all {}
  foreach segment [chain_segments $index] {
    lassign $segment head flops load
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[center $flop]]
    }
    set centers {}
    set xs {}
    dict for {leaf members} $groups {
      set x [mean [lmap member $members {lindex $member 1}]]
      set y [mean [lmap member $members {lindex $member 2}]]
      lappend centers [list $leaf $x $y]
      lappend xs $x
    }
    set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $centers {
      if {[lindex $item 1] < $middle} {
        lappend west $item
      } else {
        lappend east $item
      }
    }
    set order {}
    foreach item [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
      set members [lsort -real -index 1 [dict get $groups [lindex $item 0]]]
      lappend order {*}[lmap member [lsort -real -index 2 $members] {lindex $member 0}]
    }
    incr leaf_links [expr {[dict size $groups] - 1}]

    # Keep a synchronizer's first stage off the end
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Connect the new order
    set previous $head
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $load disconnect
    $load connect $previous
    lappend order_all {*}$order
  }
  dict set chain_orders $index $order_all
}

# Describe the reordered chains
set chain_file [open $build/chains.txt w]
puts $chain_file "# Scan chains of lamprey_ecc, the top's own flops only"
puts $chain_file "# Each chain runs scan_in, u_channel0 to u_channel3, then the top's segment"
puts $chain_file "# and scan_out, passing through the partition chain of the same index. A"
puts $chain_file "# lockup latch follows each partition's scan_out. Shift with scan_en at 1."
puts $chain_file "# Each link runs from QN to the next SI, so a segment of odd length inverts."
puts $chain_file "# The domain is the functional one, ck_half chains also carry the ck_qtr"
puts $chain_file "# flops, and in shift mode every flop is on ck_shift. Flops are listed from"
puts $chain_file "# the segment's start to scan_out by their netlist names, unescaped."
dict for {index order} $chain_orders {
  puts $chain_file [format "chain %d domain %s length %d scan_in\[%d\] scan_out\[%d\] inverts %s" \
    $index [dict get $chain_header $index] [llength $order] $index $index [expr {[llength $order] % 2 ? "yes" : "no"}]]
  foreach flop $order {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
}
close $chain_file
puts $report "scan chains reordered by leaf: $leaf_links links between leaves"
estimate_parasitics -placement

# Read the constraints again, so that the port delays count from each
# clock's mean arrival at the registers
read_constraints constraints/lamprey_ecc.func.sdc $build/reports/cts_check_setup.txt

# Free the scan controls while the design rules are repaired, so that
# scan_en gets its buffer tree. Placement repaired no net under case
# analysis, so scan_en still drives every SE pin from its port buffer.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_slack "before repair, functional mode"

# Repair setup at both corners in the functional mode. The repair is
# bounded in iterations, because the div_sync path into the divider can't
# be repaired by resizing. The shift paths are left to a repair under the
# shift mode's own constraints.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# Report the trees and the slack in the functional mode
report_clocks "after setup repair"
report_slack "after setup repair, functional mode"
set cell_count 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
puts $report "placed cells $cell_count"
close $report
puts [exec cat $build/reports/cts.txt]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/reports/cts_setup_paths.txt

write_db $build/cts_setup.odb
