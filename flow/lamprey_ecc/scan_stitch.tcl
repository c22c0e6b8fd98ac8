# Top scan chain stitching

source flow/common/setup.tcl
set build build/lamprey_ecc
file mkdir $build/reports

# Read the SRAM and partition views at both corners
foreach corner {slow fast} {
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
read_liberty -corner slow $::env(TOP_CHANNEL_LIB_SLOW)
read_liberty -corner fast $::env(TOP_CHANNEL_LIB_FAST)
read_db $build/placed.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

# Name the clock behind each root mux. In shift mode every one of them
# passes ck_shift, so all chains are on one clock there. The functional
# domain only groups the flops.
set root_domains [dict create \
  u_clock_root.u_mem_mux.u_gate ck_mem \
  u_clock_root.u_mem_match.u_mux.u_gate ck_mem \
  u_clock_root.u_half_mux.u_gate ck_half \
  u_clock_root.u_qtr_mux.u_gate ck_qtr]

# Find the root mux behind a clock net, through buffers, inverters and
# clock gates
proc clock_domain {net} {
  global clock_of root_domains
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set domain ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $root_domains [$inst getName]]} {
      set domain [dict get $root_domains [$inst getName]]
    } elseif {[string match ICG* $master]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set domain [clock_domain [[$inst findITerm A] getNet]]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  set clock_of($net) $domain
  return $domain
}

# Read each partition chain's domain
set channel_domains [dict create]
set chain_file [open $::env(TOP_CHANNEL_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) domain (\S+)} $line -> index domain]} {
    dict set channel_domains $index $domain
  }
}
close $chain_file
if {[dict size $channel_domains] != $chain_count} {
  error "scan_stitch: $::env(TOP_CHANNEL_CHAINS) describes [dict size $channel_domains] chains, not $chain_count"
}

# Sort the top's scan flops by clock domain. The ck_qtr flops ride on the
# ck_half chains, because every chain passes through the partitions and
# they have no ck_qtr flops. The divider's flops on the root net are left
# out: they are clocked ahead of every tree, about 900 ps before the flops
# that would follow them at the slow corner, in shift mode too, and each
# link out of them would need that much hold delay. Each keeps its SI on
# its own QN.
set groups [dict create ck_mem {} ck_half {}]
set first_stages {}
set domain_counts [dict create]
set divider_net [[[$block findInst u_clock_root.u_mem_mux.u_gate] findITerm Y] getNet]
set unchained {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $divider_net} {
    lappend unchained [$inst getName]
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan_stitch: [$inst getName] is clocked from no root mux"
  }
  dict incr domain_counts $domain
  set box [$inst getBBox]
  set group [expr {$domain eq "ck_mem" ? "ck_mem" : "ck_half"}]
  dict lappend groups $group [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[string match *first_stage* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
dict for {domain count} $domain_counts {
  puts "scan_stitch: $domain has $count scan flops"
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages"
puts "scan_stitch: [llength $unchained] divider flops left out of the chains: [join $unchained {, }]"

# Find the center slot between the inner partitions
set slot_x0 [expr {[[[$block findInst u_channel1] getBBox] xMax] / double($dbu)}]
set slot_x1 [expr {[[[$block findInst u_channel2] getBBox] xMin] / double($dbu)}]

# Order a group of flops row by row, alternating direction on each row
proc serpentine {flops upward} {
  set row_height 0.270
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int(floor([lindex $flop 2] / $row_height))}] $flop
  }
  set order {}
  set turn 0
  foreach row [lsort -integer {*}[expr {$upward ? {} : {-decreasing}}] [dict keys $rows]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $rows $row]]
    incr turn
  }
  return $order
}

# Move a synchronizer's first stage off the end of a segment, whose QN
# leaves for a partition or a port
proc keep_first_stage_inside {names} {
  global first_stages
  set last [expr {[llength $names] - 1}]
  while {$last >= 0 && [lindex $names $last] in $first_stages} {
    incr last -1
  }
  if {$last < 0} {
    if {[llength $names]} {
      error "scan_stitch: a segment holds nothing but synchronizer first stages"
    }
    return $names
  }
  return [concat [lreplace $names $last $last] [list [lindex $names $last]]]
}

# Cut each group into vertical strips, one a chain of its domain, west to
# east. Each chain takes its strip's flops in one segment, after the four
# partitions and before scan_out, so that every partition scan pin keeps
# the connection that synthesis made. The segment starts east of the slot,
# near u_channel3's scan pins, crosses the slot north up its east half and
# south down its west half, and ends west of it.
set segments [dict create]
foreach group {ck_mem ck_half} {
  set indices [lsort -integer [dict keys [dict filter $channel_domains value $group]]]
  set flops [lsort -real -index 1 [dict get $groups $group]]
  set count [llength $indices]
  if {$count == 0} {
    error "scan_stitch: the partition has no $group chain to carry the top's $group flops"
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set index [lindex $indices $strip]
    set from [expr {$strip * [llength $flops] / $count}]
    set to [expr {($strip + 1) * [llength $flops] / $count - 1}]
    set west {}
    set slot {}
    set east {}
    foreach flop [lrange $flops $from $to] {
      set x [lindex $flop 1]
      if {$x < $slot_x0} {
        lappend west $flop
      } elseif {$x > $slot_x1} {
        lappend east $flop
      } else {
        lappend slot $flop
      }
    }
    set slot [lsort -real -decreasing -index 1 $slot]
    set middle [expr {[llength $slot] / 2}]
    set slot_order [concat [serpentine [lrange $slot 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $slot $middle end] 0]]
    set order [concat [lsort -real -decreasing -index 1 $east] $slot_order [lsort -real -decreasing -index 1 $west]]
    dict set segments $index [keep_first_stage_inside [lmap flop $order {lindex $flop 0}]]
  }
}

# Thread a segment into the link that a load pin now takes: the load's
# net feeds the first SI, each QN the next SI, and the last QN the load
proc thread_segment {load names} {
  global block
  if {![llength $names]} {
    return
  }
  set net [$load getNet]
  foreach name $names {
    set si [[$block findInst $name] findITerm SI]
    $si disconnect
    $si connect $net
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  $load disconnect
  $load connect $net
}

# Find the port buffer that drives a scan_out port
proc scan_out_buffer {index} {
  global block
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "scan_stitch: scan_out\[$index\] has no port buffer"
}

# Stitch every chain
for {set index 0} {$index < $chain_count} {incr index} {
  thread_segment [[scan_out_buffer $index] findITerm A] [dict get $segments $index]
}

# Place the lockup latch of each junction between the levels beside the
# scan_out pin of the partition ahead of it. The RTL puts one behind each
# partition's scan_out, named after the partition and the chain, on the
# ck_mem root net. The clock tree stage moves its clock pin to the feed of
# that partition, which the partition's flops follow by their own tree's
# latency.
set mem_root [[[$block findInst u_clock_root.u_mem_match.u_mux.u_gate] findITerm Y] getNet]
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
  foreach partition $partitions {
    set name "lockup_$partition\\\[$index\\\].u_lockup.u_latch"
    set latch [$block findInst $name]
    if {$latch eq "NULL" || ![string match DLL* [[$latch getMaster] getName]]} {
      error "scan_stitch: no lockup latch $name behind $partition/scan_out\[$index\]"
    }
    if {[[$latch findITerm CLK] getNet] ne $mem_root} {
      error "scan_stitch: $name is not clocked from the ck_mem root net"
    }
    set box [[[$block findInst $partition] findITerm "scan_out\[$index\]"] getBBox]
    $latch setLocation [$box xMin] [expr {[$box yMin] - round(1.5 * $dbu)}]
    $latch setPlacementStatus PLACED
    incr lockups
  }
}
puts "scan_stitch: $lockups lockup latches placed"
detailed_placement
check_placement -verbose

# Check every chain by walking it from its pins through the top's flops,
# each partition in turn and the buffers that placement put on the links
for {set index 0} {$index < $chain_count} {incr index} {
  set planned [dict get $segments $index]
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net ""
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$net eq ""} {
    error "scan_stitch: scan_in\[$index\] has no port buffer"
  }
  set walked {}
  set crossed {}
  set latched {}
  set end_buffer [scan_out_buffer $index]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set next [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
        set next [list latch $inst]
      } elseif {$pin eq "scan_in\[$index\]" && [$inst getName] in $partitions} {
        set next [list partition $inst]
      } elseif {$inst eq $end_buffer && $pin eq "A"} {
        set next [list port $inst]
      } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]] && $next eq ""} {
        set next [list buffer $inst]
      }
    }
    set kind ""
    lassign $next kind inst
    if {$kind eq "flop"} {
      lappend walked [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "buffer"} {
      set net [[$inst findITerm Y] getNet]
    } elseif {$kind eq "latch"} {
      lappend latched [$inst getName]
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "partition"} {
      lappend crossed [$inst getName]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      break
    }
  }
  set planned_latches [lmap partition $partitions {string cat "lockup_$partition\\\[$index\\\].u_lockup.u_latch"}]
  if {$kind ne "port" || $walked ne $planned || $crossed ne $partitions || $latched ne $planned_latches} {
    set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    error "scan_stitch: chain $index walks [llength $walked] of [llength $planned] top flops through\
      '$crossed' with [llength $latched] lockup latches and [expr {$kind eq {port} ? {} : {does not }}]reach scan_out\[$index\] (last net [$net getName]: $loads)"
  }
}

# Write the chain description
set report [open $build/chains.txt w]
puts $report "# Scan chains of lamprey_ecc, the top's own flops only"
puts $report "# Each chain runs scan_in, u_channel0 to u_channel3, then the top's segment"
puts $report "# and scan_out, passing through the partition chain of the same index. A"
puts $report "# lockup latch follows each partition's scan_out. Shift with scan_en at 1."
puts $report "# Each link runs from QN to the next SI, so a segment of odd length inverts."
puts $report "# The domain is the functional one, ck_half chains also carry the ck_qtr"
puts $report "# flops, and in shift mode every flop is on ck_shift. Flops are listed from"
puts $report "# the segment's start to scan_out by their netlist names, unescaped."
for {set index 0} {$index < $chain_count} {incr index} {
  set names [dict get $segments $index]
  puts $report [format "chain %d domain %s length %d scan_in\[%d\] scan_out\[%d\] inverts %s" \
    $index [dict get $channel_domains $index] [llength $names] $index $index [expr {[llength $names] % 2 ? "yes" : "no"}]]
  foreach name $names {
    puts $report "  [string map {\\ {}} $name]"
  }
  puts [format "scan_stitch: chain %2d %-7s %4d top flops" $index [dict get $channel_domains $index] [llength $names]]
}
close $report

# Report the slack and the cells
read_constraints constraints/lamprey_ecc.func.sdc $build/reports/stitch_check_setup.txt
estimate_parasitics -placement
set report [open $build/reports/scan_stitch.txt w]
puts $report "scan flops by domain: $domain_counts"
puts $report "divider flops left out of the chains: [join $unchained {, }]"
foreach corner {slow fast} {
  foreach {side word} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
    puts $report [format "  %-4s %-5s worst slack %s ps, tns %.1f ps" $corner $word $slack \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
  }
}
set cell_count 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
puts $report "placed cells $cell_count"
close $report
puts [exec cat $build/reports/scan_stitch.txt]

write_db $build/stitched.odb
