# Top clock trees

# Repair hold at one corner, in a session of its own, on the database that
# the two-corner session below leaves. With both corners loaded, the divided
# clocks take the slow corner's latency up to the divider at the fast corner
# too. That showed ck_half 78 ps behind ck_mem there, against 13 ps at the
# slow corner, and ran hold repair out of buffers (RSZ-0060).
if {[info exists ::env(TOP_HOLD_CORNER)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set build [expr {[info exists ::env(TOP_CTS_BUILD)] ? $::env(TOP_CTS_BUILD) : "build/lamprey_ecc"}]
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

  # Read the SDC again on the estimate, so that its port delays count from
  # the registers' mean arrival through estimated wires. Read once before
  # the estimate, the ck_mem reference stood 6.3 ps early at the fast corner.
  read_sdc constraints/lamprey_ecc.func.sdc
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

# Read the stitched top from its own folder, and write this stage's
# database and reports to TOP_CTS_BUILD when it is given
set stitched build/lamprey_ecc
set build [expr {[info exists ::env(TOP_CTS_BUILD)] ? $::env(TOP_CTS_BUILD) : $stitched}]
file mkdir $build/reports

# Read the SRAM and partition views at both corners
foreach corner {slow fast} {
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
read_liberty -corner slow $::env(TOP_CHANNEL_LIB_SLOW)
read_liberty -corner fast $::env(TOP_CHANNEL_LIB_FAST)
read_db $stitched/stitched.odb
source $platform/setRC.tcl
read_constraints constraints/lamprey_ecc.func.sdc $build/reports/cts_check_setup.txt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/reports/cts.txt w]
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set partition_clocks {ck_mem ck_half}

# Name the scan lockup latches, each after the partition whose scan_out it
# follows. Every later step finds them through this pattern.
set lockup_pattern {^lockup_(u_channel\d)\\\[}
proc lockup_partition {inst} {
  global lockup_pattern
  if {[regexp $lockup_pattern [$inst getName] -> partition]} {
    return $partition
  }
  return ""
}
# Pad the top's branches with a cell that slows from FF to SS as the
# partitions' trees do. Those trees are SLVT buffers and wire, which keep
# 0.68 of their SS latency at FF; a lightly loaded BUFx4 in LVT keeps 0.59
# to 0.63 and a BUFx12 in SLVT 0.66 to 0.68 (the kit's tables at 30 ps of
# slew and 2 to 8 fF). With BUFx4 in LVT, balanced at SS, the partitions'
# ck_half flops clocked 40 to 56 ps after the top's at FF (top-route-13).
set delay_cell BUFx12_ASAP7_75t_SL

# Type every net of the clock network CLOCK before each estimate. The
# nets that insert_buffer makes here (root, feeds, stations and delays) are
# typed SIGNAL, so the estimate gave them the signal wire model at 1.7
# times M5's clock resistance. The balance then padded the top's trees with
# cells to match wire that is shorter in fact, and cells shrink at the fast
# corner while wire does not. On top-route-9's tree, typing them took the
# fast corner's hold repair from 10,095 buffers to 4,322.
proc estimate_clock_parasitics {} {
  global block
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
}

# Run an edit, and once more after a new estimate if the resizer finds
# its parasitics state inconsistent (EST-0104), as it did for a buffer on
# pins that had just been joined to a net
proc run_edit {script} {
  if {[catch {uplevel 1 $script} message]} {
    if {![string match "*inconsistent parasitics state*" $message]} {
      error $message
    }
    puts "cts: $message, estimating again"
    estimate_parasitics -placement
    uplevel 1 $script
  }
}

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
proc pin_arrival {name clock corner {raw 0}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "cts: no $clock arrival at $name at the $corner corner"
  }
  return [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - ($raw ? 0.0 : [latency_offset $clock $corner])}]
}

# Give the error of a divided clock's arrivals at one corner, in ps. With
# both corners loaded, the timer gives a generated clock a latency up to
# its root mux midway between the two corners' at both, so that ck_half
# stood 33 ps early at SS and 37 ps late at FF against each corner alone,
# which sign-off times.
set latency_offsets [dict create]
proc latency_offset {clock corner} {
  global latency_offsets
  if {![dict exists $latency_offsets $clock $corner]} {
    return 0.0
  }
  return [dict get $latency_offsets $clock $corner]
}

# Find the delay of a cell arc to a rising (^) or falling (v) output at
# one corner, in ps
proc arc_delay {from to edge corner} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $from] -to [get_pins $to] -scene $corner -max -digits 3
  set text [sta::redirect_string_end]
  set output ""
  set delays {}
  foreach line [split $text \n] {
    if {[regexp {^\S+ [\^v] -> \S+ ([\^v])$} [string trim $line] -> output]} {
      continue
    }
    if {$output eq $edge && [regexp {^Delay = ([-0-9.]+)} [string trim $line] -> value]} {
      lappend delays $value
    }
  }
  if {![llength $delays]} {
    error "cts: no $edge delay from $from to $to at the $corner corner"
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Measure the divided clocks' error at their root muxes at each corner:
# the timer's arrival there less the divider flop's clock arrival and the
# delays of the flop, its inverter and the mux
proc measure_latency_offsets {} {
  global block root_muxes divider_net latency_offsets
  foreach clock {ck_half ck_qtr} {
    set mux [$block findInst [dict get $root_muxes $clock]]
    set path ""
    foreach input [$mux getITerms] {
      if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set inverter [[[$input getNet] getFirstOutput] getInst]
      if {![string match INV* [[$inverter getMaster] getName]] || [[[$inverter findITerm A] getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set output [[[$inverter findITerm A] getNet] getFirstOutput]
      set flop [$output getInst]
      if {[$flop findITerm CLK] ne "NULL" && [[$flop findITerm CLK] getNet] eq $divider_net} {
        set path [list $flop [[$output getMTerm] getName] $inverter [[$input getMTerm] getName]]
      }
    }
    if {$path eq ""} {
      error "cts: no divider flop and inverter found ahead of [$mux getName]"
    }
    lassign $path flop output inverter input
    set flop [$flop getName]
    set inverter [$inverter getName]
    set mux [$mux getName]
    foreach corner {slow fast} {
      set true [expr {[pin_arrival $flop/CLK ck_mem $corner 1] + [arc_delay $flop/CLK $flop/$output v $corner] \
        + [arc_delay $inverter/A $inverter/Y ^ $corner] + [arc_delay $mux/$input $mux/Y ^ $corner]}]
      dict set latency_offsets $clock $corner [expr {[pin_arrival $mux/Y $clock $corner 1] - $true}]
    }
  }
}

# Arrivals at the top's registers, in ps, SRAMs, partitions, lockup
# latches and the divider's own flops left out
proc register_arrivals {clock corner} {
  global divider_net
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst findITerm CLK] getNet] ne $divider_net && [lockup_partition $inst] eq ""} {
      lappend times [expr {[sta::time_sta_ui [dict get $corners $corner]] - [latency_offset $clock $corner]}]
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

  # Compare ck_mem and ck_half at each partition, at the pins and at the
  # flops through the views
  foreach corner {slow fast} {
    foreach partition $partitions {
      set pins [lmap clock $partition_clocks {pin_arrival $partition/$clock $clock $corner}]
      set gap [expr {[lindex $pins 0] - [lindex $pins 1]}]
      set flop_gap [expr {$gap + [dict get $view_latencies $corner ck_mem] - [dict get $view_latencies $corner ck_half]}]
      puts $report [format "  ck_mem minus ck_half %-4s %-10s pins %6.1f ps, flops %6.1f ps" $corner $partition $gap $flop_gap]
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

# Match the ck_mem branch to the divided ones at SS and FF. The matched
# delay's buffer takes the size whose larger gap at the two corners between
# the ck_mem root driver's input and the divided roots' mean is least,
# judged with the root drivers in place. Matched at SS on the latencies
# that both corners loaded give, ck_half's root came 36 ps after ck_mem's
# at SS and 19 ps at FF, timed a corner at a time.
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
  estimate_clock_parasitics
  measure_latency_offsets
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
  set error [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  if {$best eq "" || $error < [lindex $best 1]} {
    set best [list $candidate $error]
  }
}
$match swapMaster [[ord::get_db] findMaster [lindex $best 0]]
estimate_clock_parasitics
measure_latency_offsets
puts $report "divided clocks' latency error with both corners loaded, in ps: $latency_offsets"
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
  if {[lockup_partition $inst] ne ""} {
    lappend lockups $inst
    [$inst findITerm CLK] disconnect
  }
}
if {![llength $lockups]} {
  error "cts: no lockup latch matches $lockup_pattern"
}
puts $report "SRAM clock pins taken off the tree: [llength $srams]"

# Drive every gated branch from an ICGx4 at the center of its registers.
# Placement leaves the ICGx1 of the RTL wrapper near its enable logic, and
# on one branch it drove the wire to its registers with 1 ns of slew. The
# gate is SLVT: in RVT it keeps 0.48 to 0.55 of its SS delay at FF, in
# SLVT 0.54 to 0.62, nearer the partitions' trees.
set gated_nets {}
set icg_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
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
estimate_clock_parasitics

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
set feed_stations [dict create]
foreach clock $partition_clocks {
  set pins [lmap partition $partitions {[$block findInst $partition] findITerm $clock}]
  foreach pin $pins {
    $pin connect [root_net $clock]
  }
  estimate_clock_parasitics
  lassign [center [$block findInst [dict get $root_pins $clock]]] root_x root_y

  # Give each side its own feed root, so that each drives one wire to its
  # slot corner. One root for both sides drove 272 um of wire and four
  # stations (top-cts-9). Keep them in the clock root's fence: legalized
  # among the spine's logic, one went 78 um north, and the root mux then
  # drove that wire, which cost about 260 ps at the slow corner.
  foreach side {west east} pair [list [lrange $partitions 0 1] [lrange $partitions 2 3]] {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [lmap partition $pair {string cat $partition/$clock}] \
      -location [list $root_x $root_y] -buffer_name ${clock}_feed_$side -net_name ${clock}_fed_$side
    set feed_root [[[[$block findInst [lindex $pair 0]] findITerm $clock] getNet] getFirstOutput]
    [$block findGroup clock_root] addInst [$feed_root getInst]
  }
  # End each feed at a station below the partition's clock pin. The global
  # router keeps the clock layers only for nets that drive no clock sink,
  # and counts the partition pin and the lockup latches as sinks, so the
  # 60 um hop from the channel station to an outer partition's pin went on
  # M2 and arrived 21 ps (ck_mem) and 12 ps (ck_half) later than estimated.
  foreach partition $partitions {
    set step 0
    set pin_box [[[$block findInst $partition] findITerm $clock] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    foreach x [concat [dict get $stations $partition] [list $pin_x]] {
      incr step
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [list $partition/$clock] -location [list $x $station_y] \
        -buffer_name ${partition}_${clock}_feed_$step -net_name ${partition}_${clock}_fed_$step
      dict set feed_stations $partition $clock $step \
        [[[[$block findInst $partition] findITerm $clock] getNet] getFirstOutput]
      incr repeaters
    }
  }
}
puts $report "partition feed buffers: $repeaters"
detailed_placement

detailed_placement

# Give each clock a head for the tree of its ungated registers in the
# slot, one for each band's registers and one for the tree of its clock
# gates, so that each branch can be delayed alone. Hung on the root net
# itself, as before, the registers got no tree at all. The tree builder
# skips a net that a buffer of its own list inserted by the resizer drives
# or loads (CTS-0105), and the root net was left to the long-wire repair,
# which strung up to five repeaters across the slot, so that the registers
# arrived from 295 to 803 ps at the slow corner by their place along the
# chain (top-cts-9). The heads are marked as netlist cells so that their
# nets are built.
set heads [dict create]
foreach clock {ck_mem ck_half ck_qtr} {
  set registers {}
  set west {}
  set east {}
  set gates {}
  foreach iterm [[root_net $clock] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set x [lindex [center [$iterm getInst]] 0]
    if {[string match SDFH* $master] && $x < $slot_x0} {
      lappend west $iterm
    } elseif {[string match SDFH* $master] && $x > $slot_x1} {
      lappend east $iterm
    } elseif {[string match SDFH* $master]} {
      lappend registers $iterm
    } elseif {[string match ICG* $master]} {
      lappend gates $iterm
    } elseif {![reaches_partition $iterm]} {
      error "cts: [[$iterm getInst] getName] on the $clock root net is neither a register, a gate nor a partition feed"
    }
  }
  set root_location [center [$block findInst [dict get $root_pins $clock]]]
  foreach kind {registers west east gates} {
    set iterms [set $kind]
    if {![llength $iterms]} {
      continue
    }
    set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

    # Feed a band's registers from the slot-corner station of the inner
    # partition on its side. Hung on the root net, the band heads' wire of
    # 200 um got two repeaters from the long-wire repair and the heads came
    # out at 317 ps, against 168 ps for the slot's head (top-cts-10, d).
    set station ""
    if {$kind in {west east} && $clock in $partition_clocks} {
      set inner [dict get {west u_channel1 east u_channel2} $kind]
      set station [dict get $feed_stations $inner $clock 1]
      set location [center [$station getInst]]
    } else {
      set location $root_location
    }
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins $loads -location $location \
      -buffer_name ${clock}_${kind}_head -net_name ${clock}_${kind}
    set head [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    $head setSourceType NETLIST
    if {$station ne ""} {
      [$head findITerm A] disconnect
      [$head findITerm A] connect [$station getNet]
    } else {
      $fence addInst $head
    }
    dict set heads $clock $kind [$head getName]
    puts $report "$clock $kind head [$head getName]: [llength $loads] loads"
  }
}
detailed_placement

# Find the net that a head drives, below any delay buffers at its output
proc head_net {clock kind} {
  global block heads
  set net [[[$block findInst [dict get $heads $clock $kind]] findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match "${clock}_${kind}_delay_*" [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net [[$next findITerm Y] getNet]
  }
}

# Build the trees below the heads and the gates, without the tree builder's
# latency balancing, which is done below by branch
set tree_nets $gated_nets
set head_kinds [dict create]
dict for {clock kinds} $heads {
  dict for {kind name} $kinds {
    lappend tree_nets [[[[$block findInst $name] findITerm Y] getNet] getName]
    dict set head_kinds $name $kind
  }
}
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
estimate_clock_parasitics
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Report the worst slew at the top's clock sinks, in ps
proc worst_sink_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Name the free ground that a point lies in: the gap west of a partition
# (the slot is gap2), or the band south or north of it
proc ground {x y} {
  global partition_boxes
  set index 0
  foreach box $partition_boxes {
    if {$x < [um [$box xMin]]} {
      return gap$index
    }
    if {$x <= [um [$box xMax]]} {
      return [expr {$y < [um [$box yMin]] ? "south$index" : "north$index"}]
    }
    incr index
  }
  return gap$index
}

# Find the sinks below a clock net, through buffers. The tree builder's
# dummy loads are buffers and inverters with their outputs left open.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } elseif {![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Hang the registers of a gate that lie off the slot on a buffer of their
# own among them, fed from the gate. Placement put some of the packet
# registers of channels 0 and 3 in the channels beside the outer
# partitions, and the tree builder reached them through a leaf of the
# slot's tree, across the inner partition. Those two gates' registers
# spread over 50 and 65 ps at SS, against under 1 ps for the other two
# packet gates.
set off_slot 0
foreach name $gated_nets {
  set gate [[[$block findNet $name] getFirstOutput] getInst]
  set groups [dict create]
  foreach iterm [tree_sinks [[$gate findITerm GCLK] getNet]] {
    lassign [center [$iterm getInst]] x y
    set where [ground $x $y]
    if {$where ne "gap2"} {
      dict lappend groups $where $iterm
    }
  }
  dict for {where iterms} $groups {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [[$gate findITerm GCLK] getNet]
    }
    estimate_clock_parasitics
    set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set x [mean [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]]
    set y [mean [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]]
    run_edit {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
        -buffer_name off_slot_buffer_$off_slot -net_name off_slot_$off_slot
    }
    incr off_slot
    puts $report "[llength $iterms] registers of [$gate getName] in $where on their own buffer"
  }
}
estimate_clock_parasitics

# Give each far group of a leaf net's sinks a buffer among them. The tree
# builder hung sinks on branch buffers up to 150 um away, among them the
# packet registers that placement put in the channels beside the outer
# partitions, reached across an inner one. A net that drives a clock sink
# gets no clock layer from the global router, and sign-off read 324 ps of
# clock-pin slew at TT on that one (top-route-10). Groups on other ground
# than their driver are always moved, others only on a net whose slew at
# SS passes 60 ps, three quarters of the TT limit, since routing adds to it.
set slew_before [worst_sink_slew]
set leaf_buffers 0
set leaf_feeds 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set worst [expr {max($worst, [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    lappend sinks [list $iterm {*}[center $inst]]
  }
  lassign [center $driver] driver_x driver_y
  set driver_ground [ground $driver_x $driver_y]

  # Group the sinks from the farthest, within 20 um and on one ground
  set remaining [lsort -real -decreasing -index 3 [lmap sink $sinks {list {*}$sink \
    [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]}]]
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed seed_x seed_y
    set seed_ground [ground $seed_x $seed_y]
    set members {}
    set rest {}
    foreach sink $remaining {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 20.0 && [ground $x $y] eq $seed_ground} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set remaining $rest
    set x [mean [lmap member $members {lindex $member 1}]]
    set y [mean [lmap member $members {lindex $member 2}]]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$seed_ground eq $driver_ground && ($worst <= 60.0 || $distance <= 25.0)} {
      continue
    }
    set loads [lmap member $members {string cat [[[lindex $member 0] getInst] getName] / [[[lindex $member 0] getMTerm] getName]}]
    run_edit {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
        -buffer_name leaf_buffer_$leaf_buffers -net_name leaf_buffered_$leaf_buffers
    }
    # Feed the buffer from its driver's input net, beside the driver, where
    # that net carries buffers alone. On the leaf net the wire out to the
    # far group drives clock sinks, so the global router keeps it off the
    # clock layers and it runs on M2 and M3 at about twice M5's resistance,
    # which the estimate doesn't see: on top-route-12 the registers on
    # these buffers clocked 80 to 100 ps after the estimate at the fast
    # corner (top-eco-3).
    set upper [[$driver findITerm A] getNet]
    set feeds_buffers_only [expr {$upper ne "NULL"}]
    if {$feeds_buffers_only} {
      foreach iterm [$upper getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set feeds_buffers_only 0
        }
      }
    }
    if {$feeds_buffers_only} {
      # insert_buffer appends a number to the name given, so the buffer
      # is found as the driver of its loads
      set input [[[[[lindex $members 0 0] getNet] getFirstOutput] getInst] findITerm A]
      $input disconnect
      $input connect $upper
      incr leaf_feeds
    }
    incr leaf_buffers
  }
}
detailed_placement
estimate_clock_parasitics
puts $report [format "leaf buffers among far sinks: %d (%d fed beside their driver), worst clock sink slew %.1f ps before, %.1f ps after" \
  $leaf_buffers $leaf_feeds $slew_before [worst_sink_slew]]
flush $report

# Group the top's registers by branch: the ungated tree of each clock, and
# each clock gate
proc branch_arrivals {corner} {
  global block divider_net head_kinds
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set branches [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[$inst findITerm CLK] getNet]
      if {$net eq $divider_net || [lockup_partition $inst] ne ""} {
        continue
      }
      set gate ""
      while {$gate eq ""} {
        if {[$net getFirstOutput] eq "NULL"} {
          error "cts: clock net [$net getName] has no driver"
        }
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set gate [$driver getName]
        } elseif {[dict exists $head_kinds [$driver getName]]} {
          set gate [dict get $head_kinds [$driver getName]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set net [[lindex [lsearch -all -inline -not [lmap it [$driver getITerms] {expr {[$it getIoType] eq "INPUT" ? $it : ""}}] {}] 0] getNet]
        } else {
          set gate registers
        }
      }
      dict lappend branches [list $clock $gate] [expr {[sta::time_sta_ui [dict get $corners $corner]] - [latency_offset $clock $corner]}]
    }
  }
  return $branches
}

proc report_branches {title} {
  global report
  puts $report $title
  dict for {key times} [branch_arrivals slow] {
    lassign $key clock gate
    puts $report [format "  %-7s %-62s %4d registers, slow mean %6.1f ps, from %6.1f to %6.1f" $clock $gate [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  flush $report
}

# Stop here when only the tree is wanted, for reading its arrivals
if {[info exists ::env(TOP_CTS_TREE_ONLY)]} {
  close $report
  write_db $build/cts_tree.odb
  exit
}

report_clocks "after clock_tree_synthesis"
report_branches "branches after clock_tree_synthesis"

# Walk the clock path to an inner and an outer partition pin, driver by
# driver, at the slow corner
proc report_walk {pin clock} {
  global block report
  puts $report "$clock to $pin, slow corner"
  set lines {}
  set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    lassign [center $inst] x y
    lappend lines [format "  %-40s %-22s %7.1f ps at %6.1f %6.1f um" [$inst getName] [[$inst getMaster] getName] \
      [pin_arrival "[$inst getName]/[[$driver getMTerm] getName]" $clock slow] $x $y]
    if {[$inst findITerm A] eq "NULL"} {
      break
    }
    set iterm [$inst findITerm A]
  }
  puts $report [join [lreverse $lines] \n]
  flush $report
}
foreach clock $partition_clocks {
  report_walk u_channel0/$clock $clock
  report_walk u_channel1/$clock $clock
}


# Balance by branch at the slow corner. Each gate's branch is delayed at
# the gate's clock pin, each ungated tree at its head, and each partition's
# clock pin beside the pin, until all of them arrive with the latest of
# their domain, the partitions' flops counted through their views. One
# BUFx4 adds about 24 ps there, so a gap of half that is left. Trimming
# single registers up to a late percentile took 4,571 buffers and set the
# insertion at about 830 ps (top-cts-9).
set added 0
set domains {ck_mem ck_mem ck_half ck_half ck_qtr ck_half}
for {set pass 0} {$pass < 8} {incr pass} {
  set late [dict create]
  dict for {key times} [branch_arrivals slow] {
    dict set late $key [mean $times]
  }
  foreach clock $partition_clocks {
    foreach partition $partitions {
      dict set late [list $clock $partition] \
        [expr {[pin_arrival $partition/$clock $clock slow] + [dict get $view_latencies slow $clock]}]
    }
  }

  # Fix each domain's target in the first pass, ck_qtr going with ck_half,
  # so that a branch that a pass takes past it does not raise the others
  if {$pass == 0} {
    set targets [dict create]
    dict for {key time} $late {
      set domain [dict get $domains [lindex $key 0]]
      dict set targets $domain [expr {[dict exists $targets $domain] ? max([dict get $targets $domain], $time) : $time}]
    }
    puts $report "balance targets at the slow corner: $targets"

    # Aim both clock pins of a partition at one time, the later of the
    # two domains' targets less the view's latency, since the partition
    # times its crossings between them from its pins
    set pin_target [tcl::mathfunc::max {*}[lmap clock $partition_clocks \
      {expr {[dict get $targets $clock] - [dict get $view_latencies slow $clock]}}]]
    puts $report [format "partition pin target at the slow corner: %.1f ps" $pin_target]
  }

  # Delay a clock's gates together first, by what its earliest-needing
  # gate lacks, and then each gate alone
  set gate_gaps [dict create]
  dict for {key time} $late {
    lassign $key clock where
    set target [dict get $targets [dict get $domains $clock]]
    if {$where ni {registers west east} && $where ni $partitions} {
      dict lappend gate_gaps $clock [expr {$target - $time}]
    }
  }
  dict for {clock gaps} $gate_gaps {
    set gap [tcl::mathfunc::min {*}$gaps]
    if {$gap > 12.0} {
      set target [dict get $targets [dict get $domains $clock]]
      dict set late [list $clock gates] [expr {$target - $gap}]
      dict for {key time} $late {
        if {[lindex $key 0] eq $clock && [lindex $key 1] ni [concat registers west east gates $partitions]} {
          dict unset late $key
        }
      }
    }
  }

  set inserted 0
  dict for {key time} $late {
    lassign $key clock where
    set target [dict get $targets [dict get $domains $clock]]
    if {$where in $partitions} {
      set target [expr {$pin_target + [dict get $view_latencies slow $clock]}]
    }
    if {$target - $time <= 12.0} {
      continue
    }

    # Close seven tenths of the gap a pass. A chain sized for the whole
    # gap overshot it by up to 100 ps on the band heads.
    set count [expr {max(1, int(0.7 * ($target - $time) / 24.0))}]
    if {$where in {registers west east gates}} {
      set net [head_net $clock $where]
      set iterms [lsearch -all -inline -not [lmap it [$net getITerms] {expr {[$it getIoType] eq "INPUT" ? $it : ""}}] {}]
      set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

      # Place the delay at the far end of the head's wire. At the head, a
      # BUFx4 drove the 200 um wire to a band and overshot by up to 165 ps.
      set location [list [mean [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]] \
        [mean [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]]]
      set prefix ${clock}_${where}_delay
    } elseif {$where in $partitions} {
      set loads [list $where/$clock]
      set box [[[$block findInst $where] findITerm $clock] getBBox]
      set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[um [$box yMin]] - 1.0}]]
      set prefix ${where}_${clock}_delay
    } else {
      set loads [list $where/CLK]
      set location [center [$block findInst $where]]
      set prefix gate_delay
    }
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
      incr inserted
    }
  }
  estimate_clock_parasitics
  puts "cts: balance pass $pass, targets $targets, $added buffers so far"
  if {!$inserted} {
    break
  }
}
puts $report "balance buffers added: $added"

# Delay the early leaves of every tree below a head or a gate. The tree
# builder's tree of the slot spreads over about 110 ps by itself, more than
# the 60 ps that the top's registers may take. A leaf more than 30 ps ahead
# of its domain's target is delayed at its buffer's input.
set leaf_delays 0
for {set pass 0} {$pass < 2} {incr pass} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set leaves [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[$inst findITerm CLK] getNet]
      if {$net eq $divider_net || [lockup_partition $inst] ne ""} {
        continue
      }
      set leaf [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$leaf getMaster] getName]] || [dict exists $head_kinds [$leaf getName]]} {
        continue
      }
      set upper [[$leaf findITerm A] getNet]
      while {1} {
        set driver [[$upper getFirstOutput] getInst]
        if {[dict exists $head_kinds [$driver getName]] || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set upper [[$driver findITerm A] getNet]
      }
      if {[string match ICG* [[$driver getMaster] getName]] \
        || ([dict exists $head_kinds [$driver getName]] && [dict get $head_kinds [$driver getName]] ne "gates")} {
        dict lappend leaves [list $clock [$leaf getName]] [expr {[sta::time_sta_ui [dict get $corners slow]] - [latency_offset $clock slow]}]
      }
    }
  }
  set inserted 0
  dict for {key times} $leaves {
    lassign $key clock leaf
    set gap [expr {[dict get $targets [dict get $domains $clock]] - [mean $times]}]
    if {$gap <= 30.0} {
      continue
    }
    for {set step 0} {$step < max(1, int(($gap - 12.0) / 24.0))} {incr step} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $leaf/A] -location [center [$block findInst $leaf]] \
        -buffer_name leaf_delay_$leaf_delays -net_name leaf_delayed_$leaf_delays
      incr leaf_delays
      incr inserted
    }
  }
  estimate_clock_parasitics
  puts "cts: leaf pass $pass, $leaf_delays buffers so far"
  if {!$inserted} {
    break
  }
}
puts $report "leaf delay buffers added: $leaf_delays"
detailed_placement
estimate_clock_parasitics
report_branches "branches after balancing"

# Clock each lockup latch from the ck_mem pin of the partition ahead of it.
# The latch then closes before that partition's flops launch, by their
# own tree's latency, and opens half a cycle later for the next level.
foreach latch $lockups {
  set partition [lockup_partition $latch]
  [$latch findITerm CLK] connect [[[$block findInst $partition] findITerm ck_mem] getNet]
}
puts $report "lockup latches clocked from their partitions' ck_mem feeds: [llength $lockups]"

# Give each partition's lockup latches a buffer of their own beside them,
# so that the pin's net carries the partition pin alone. Estimate first:
# inserted right after the latches were joined, the buffer stopped the
# stage with EST-0104 (inconsistent parasitics state).
estimate_clock_parasitics
foreach partition $partitions {
  set pins {}
  set xs {}
  set ys {}
  foreach latch $lockups {
    if {[lockup_partition $latch] eq $partition} {
      lappend pins "[$latch getName]/CLK"
      lassign [center $latch] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $pins]} {
    run_edit {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location [list [mean $xs] [mean $ys]] \
        -buffer_name ${partition}_lockup_clock -net_name ${partition}_lockup_clocked
    }
  }
}
detailed_placement
estimate_clock_parasitics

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

# Hang the SRAM feed on the ck_mem root net, ahead of the heads' delay.
# Below the ungated head's delay it trailed the input registers at the
# fast corner by 8 to 82 ps.
set sram_root [root_net ck_mem]
set sram_pins {}
foreach item $srams {
  set inst [lindex $item 0]
  [$inst findITerm clk] connect $sram_root
  lappend sram_pins "[$inst getName]/clk"
}
estimate_clock_parasitics
lassign [center [$block findInst [dict get $root_pins ck_mem]]] root_x root_y
run_edit {
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $sram_pins -location [list $root_x $root_y] \
    -buffer_name sram_feed_root -net_name sram_fed
}
set sram_fed [[[lindex $srams 0 0] findITerm clk] getNet]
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

# Split the SRAM feed's root net by side, each half driven from a station
# among its loads. As one net its 16 loads took 303 um of route over a
# span of 114 um.
set sides [dict create]
foreach iterm [$sram_fed getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set side [expr {[lindex [center [$iterm getInst]] 0] < $root_x ? "west" : "east"}]
    dict lappend sides $side $iterm
  }
}
dict for {side iterms} $sides {
  set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set location [list [mean [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]] \
    [mean [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]]]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -location $location \
    -buffer_name sram_feed_$side -net_name sram_fed_$side
  incr sram_feeds
}
estimate_clock_parasitics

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
  estimate_clock_parasitics
  if {!$inserted} {
    break
  }
}
puts $report "SRAM feed buffers: $sram_feeds, delay buffers: $sram_delays"
detailed_placement
estimate_clock_parasitics

# Move each port register that lies more than 15 ps from its clock's mean
# at either corner to the leaf of its own branch, within 60 um, that comes
# nearest the mean at both, once the SRAM feeds and lockup latches are on.
# Port budgets count from the mean, and sign-off holds those registers
# within 41.65 ps of it. u_reset_mem.clear_copy[0] hung 52.6 ps late at SS
# on a leaf that the tree reached round the south SRAM row (top-route-10).
proc branch_root {net} {
  global head_kinds branch_roots
  set leaf [$net getName]
  if {![info exists branch_roots($leaf)]} {
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [dict exists $head_kinds [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set branch_roots($leaf) [$driver getName]
  }
  return $branch_roots($leaf)
}
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[sta::object_type $pin] eq "Pin"} {
    dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
  }
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_moves 0
foreach clock {ck_mem ck_half ck_qtr} {
  set arrivals [dict create]
  dict for {pin corners} [dict get $latencies $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] eq "NULL" || [lockup_partition $inst] ne "" || [[$inst findITerm CLK] getNet] eq $divider_net} {
      continue
    }
    dict set arrivals $inst [lmap corner {slow fast} {sta::time_sta_ui [dict get $corners $corner]}]
  }
  set means [lmap index {0 1} {mean [lmap times [dict values $arrivals] {lindex $times $index}]}]
  set leaves [dict create]
  set registers {}
  dict for {inst times} $arrivals {
    set net [[$inst findITerm CLK] getNet]
    set offsets [lmap time $times average $means {expr {$time - $average}}]
    dict lappend leaves $net $offsets
    if {[dict exists $port_registers $inst]} {
      lappend registers [list $inst $net $offsets]
    }
  }
  foreach item $registers {
    lassign $item inst net offsets
    set error [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    puts $report [format "  port register %s on %s: %+.1f ps slow, %+.1f ps fast" [$inst getName] [$net getName] {*}$offsets]
    if {$error <= 15.0} {
      continue
    }
    set root [branch_root $net]
    lassign [center $inst] x y
    set best ""
    dict for {leaf items} $leaves {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [center $driver] leaf_x leaf_y
      if {$leaf eq $net || abs($leaf_x - $x) + abs($leaf_y - $y) > 60.0 || [branch_root $leaf] ne $root} {
        continue
      }
      set leaf_error [tcl::mathfunc::max {*}[lmap index {0 1} {expr {abs([mean [lmap offsets $items {lindex $offsets $index}]])}}]]
      if {$best eq "" || $leaf_error < [lindex $best 1]} {
        set best [list $leaf $leaf_error]
      }
    }
    if {$best ne "" && [lindex $best 1] < $error - 5.0} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      incr port_moves
      puts $report [format "    moved to %s, %.1f ps off" [[lindex $best 0] getName] [lindex $best 1]]
    }
  }
}
puts $report "port registers moved: $port_moves"
estimate_clock_parasitics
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
proc report_div_sync {} {
  global report sync_pin
  set paths [find_timing_paths -from [get_pins $sync_pin] -path_delay max -scenes slow -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
  puts $report [format "div_sync register: clock at %.1f ps slow, %.1f ps fast, setup slack into the divider %s ps slow" \
    [pin_arrival $sync_pin ck_mem slow] [pin_arrival $sync_pin ck_mem fast] $slack]
  flush $report
}
report_div_sync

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

set chain_file [open $stitched/chains.txt]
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
estimate_clock_parasitics

# Read the constraints again, so that the port delays count from each
# clock's mean arrival at the registers
read_constraints constraints/lamprey_ecc.func.sdc $build/reports/cts_check_setup.txt

# Free the scan controls while the design rules are repaired, so that
# scan_en gets its buffer tree. Placement repaired no net under case
# analysis, so scan_en still drives every SE pin from its port buffer.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_clock_parasitics
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_clock_parasitics
report_slack "before repair, functional mode"

# Repair setup at both corners in the functional mode. The repair is
# bounded in iterations, because the div_sync path into the divider can't
# be repaired by resizing. The shift paths are left to a repair under the
# shift mode's own constraints.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -verbose
detailed_placement
check_placement -verbose
estimate_clock_parasitics
global_connect

# Report the slack in the functional mode, then the trees
report_slack "after setup repair, functional mode"
report_div_sync
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/reports/cts_setup_paths.txt
report_clocks "after setup repair"
set cell_count 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
puts $report "placed cells $cell_count"
close $report
puts [exec cat $build/reports/cts.txt]

write_db $build/cts_setup.odb
