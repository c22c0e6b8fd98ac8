# Channel clock trees

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/stitched.odb
source $platform/setRC.tcl
read_constraints constraints/lamprey_channel.func.sdc $build/reports/cts_check_setup.txt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M5 -clock M4-M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/reports/cts.txt w]

# Mean of a clock's register latencies at one corner, in seconds
proc mean_latency {latencies clock corner} {
  set sum 0.0
  dict for {pin corners} [dict get $latencies $clock] {
    set sum [expr {$sum + [dict get $corners $corner]}]
  }
  return [expr {$sum / [dict size [dict get $latencies $clock]]}]
}

# Report each clock's mean insertion delay and skew at the registers, per corner
proc report_clocks {title} {
  global report
  puts $report $title
  set latencies [::clock_arrival::latencies]
  foreach clock {ck_mem ck_half} {
    foreach corner {slow fast} {
      set times [lmap {pin corners} [dict get $latencies $clock] {dict get $corners $corner}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      puts $report [format "  %-7s %-4s insertion %6.1f ps, earliest %6.1f, latest %6.1f, skew %5.1f ps, %d registers" \
        $clock $corner [sta::time_sta_ui [mean_latency $latencies $clock $corner]] \
        [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] [sta::time_sta_ui [expr {$latest - $earliest}]] \
        [llength $times]]
    }
  }
  flush $report
}

# Report how far the registers at ports lie from their clock's mean arrival
proc report_port_registers {} {
  global report
  set ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
  set starts [get_fanin -to [all_outputs] -startpoints_only -flat]
  set registers [dict create]
  foreach pin [concat $ends $starts] {
    if {[sta::object_type $pin] eq "Pin"} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set latencies [::clock_arrival::latencies]
  foreach clock {ck_mem ck_half} {
    foreach corner {slow fast} {
      set mean [mean_latency $latencies $clock $corner]
      set worst 0.0
      set where ""
      dict for {pin corners} [dict get $latencies $clock] {
        set name [get_full_name [$pin instance]]
        set off [expr {abs([dict get $corners $corner] - $mean)}]
        if {[dict exists $registers $name] && $off > $worst} {
          set worst $off
          set where $name
        }
      }
      puts $report [format "  %-7s %-4s port registers within %5.1f ps of the mean (worst %s)" \
        $clock $corner [sta::time_sta_ui $worst] $where]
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

# Estimate clock wires as M5, on which the trunks are routed. The platform's
# default clock RC is about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build both trees. The leaves are kept small enough for the clock slew
# limit of 60 ps at the typical corner. SLVT buffers take about 40 ps off
# the tree's 296 ps (LVT, channel-route-3), which the top's insertion
# budget needs.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets
detailed_placement

# Propagate the clocks through the new trees
set ::clock_tree_built 1
estimate_parasitics -placement
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
report_clocks "after clock_tree_synthesis"

# Delay the earlier tree at its root until both arrive together at the slow
# corner. The top delivers ck_mem and ck_half to the partition's pins
# together, and the crossings inside need the same insertion on both. One
# BUFx4 adds about 24 ps there, so a gap of half that is left.
set delay_cell BUFx4_ASAP7_75t_L
set added 0
while {1} {
  set latencies [::clock_arrival::latencies]
  set mem_mean [mean_latency $latencies ck_mem slow]
  set half_mean [mean_latency $latencies ck_half slow]
  set early [expr {$mem_mean < $half_mean ? "ck_mem" : "ck_half"}]
  set gap [sta::time_sta_ui [expr {abs($mem_mean - $half_mean)}]]
  puts [format "cts: ck_half arrives %.1f ps after ck_mem at the slow corner" [sta::time_sta_ui [expr {$half_mean - $mem_mean}]]]
  if {$gap <= 12.0} {
    break
  }
  if {$added == 8} {
    error "cts: the roots are still [format %.1f $gap] ps apart after $added balance buffers"
  }
  set box [[lindex [[$block findBTerm $early] getBPins] 0] getBBox]
  insert_buffer -net [[[$block findBTerm $early] getNet] getName] -buffer_cell $delay_cell \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 1.5] \
    -buffer_name ${early}_balance -net_name ${early}_balanced
  estimate_parasitics -placement
  incr added
}
puts $report "balance buffers added at the earlier root: $added"

# Delay registers that arrive early. The tree builder leaves a few sinks on
# trunk nets, one or two levels ahead of the rest, and balances the gated
# branches against the free ones only coarsely. Registers at ports must stay
# near the mean arrival. The early registers of each clock net share one
# buffer, placed at their center.
set trimmed 0
for {set pass 0} {$pass < 3} {incr pass} {
  set latencies [::clock_arrival::latencies]
  set early_pins [dict create]
  foreach clock {ck_mem ck_half} {
    set bound [expr {[mean_latency $latencies $clock slow] - 20e-12}]
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict get $corners slow] < $bound} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict lappend early_pins [[[$inst findITerm CLK] getNet] getName] $pin
      }
    }
  }
  if {![dict size $early_pins]} {
    break
  }
  dict for {net pins} $early_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set x [expr {$x + [$box xMin] / double($dbu) / [llength $pins]}]
      set y [expr {$y + [$box yMin] / double($dbu) / [llength $pins]}]
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [lmap pin $pins {get_full_name $pin}] \
      -location [list $x $y] -buffer_name clock_trim_$trimmed -net_name clock_trim_net_$trimmed
    incr trimmed
  }
  estimate_parasitics -placement
}
puts $report "trim buffers added ahead of early registers: $trimmed"
detailed_placement
estimate_parasitics -placement
report_clocks "after balancing the roots and trimming early registers"

# Reorder every chain by clock tree leaf. Hold along a chain needs no buffer
# where both flops hang on one leaf net, while a link between two leaves
# sees their skew and the variation on both branches. A chain keeps its
# flops, its domain and its pins. Its leaf groups are walked north up the
# west half of the chain's extent and back south down the east half, as in
# the first stitching, and the flops of a group row by row.
proc flop_center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set chain_file [open $build/chains.txt]
set domains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) domain (\S+)} $line -> index domain]} {
    dict set domains $index $domain
  }
}
close $chain_file
set chain_file [open $build/chains.txt w]
puts $chain_file "# Scan chains of lamprey_channel"
puts $chain_file "# Shift with scan_en at 1. Each link runs from QN to the next SI, so every flop"
puts $chain_file "# holds the complement of the flop before it and scan_out gives the complement"
puts $chain_file "# of the last flop. A chain inverts its stream when its length is odd."
puts $chain_file "# Flops are listed from scan_in to scan_out by their netlist names, unescaped."
set leaf_links 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head [[[lindex [$port_net getITerms] 0] getInst] findITerm Y]
  set flops {}
  set net [$head getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set tail ""
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  if {![llength $flops] || $tail eq "" || [$tail getNet] ne $net} {
    error "cts: chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
  }

  # Group the chain's flops by leaf and find each group's center
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[flop_center $flop]]
  }
  set centers {}
  set xs {}
  dict for {leaf members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lappend centers [list $leaf $x $y]
    lappend xs $x
  }
  set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach center $centers {
    if {[lindex $center 1] < $middle} {
      lappend west $center
    } else {
      lappend east $center
    }
  }
  set order {}
  foreach center [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
    set members [lsort -real -index 1 [dict get $groups [lindex $center 0]]]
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
  set previous [$head getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  # Describe the chain
  puts $chain_file [format "chain %d domain %s length %d scan_in\[%d\] scan_out\[%d\] inverts %s" \
    $index [dict get $domains $index] [llength $order] $index $index [expr {[llength $order] % 2 ? "yes" : "no"}]]
  foreach flop $order {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  puts [format "cts: chain %2d reordered over %d leaves" $index [dict size $groups]]
}
close $chain_file
puts $report "scan chains reordered by leaf: $leaf_links links between leaves"

# Read the constraints again, so that the port delays count from each
# clock's mean arrival at the registers
read_constraints constraints/lamprey_channel.func.sdc $build/reports/cts_check_setup.txt

# Free the scan controls, so that shift paths along the chains get hold
# repair and scan_en gets its buffer tree. Placement repaired no net under
# case analysis, so scan_en still drives every SE pin from its port buffer.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
report_slack "before repair"

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and the slack in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clocks "after repair"
report_port_registers
report_slack "after repair, functional mode"
set cell_count 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cell_count
  }
}
puts $report "placed cells $cell_count"
close $report
puts [exec cat $build/reports/cts.txt]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/reports/cts_hold_paths.txt

write_db $build/cts.odb
write_def $build/cts.def
