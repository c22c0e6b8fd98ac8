# Timing ECO on a routed database

# The setup step repairs slew and setup at the slow corner, the hold step
# repairs functional hold at the fast corner on the setup step's result,
# and the shift step repairs hold under the shift constraints on the hold
# step's. Each session loads the corners that FLOW_CORNERS names: its own
# corner alone, except that the partition's hold step loads the slow
# corner too, so that a hold buffer is never bought with a setup miss at
# the slow corner (channel-signoff-9: one ECO hold buffer on rst_mem_n
# turned its slow setup slack from +11.7 to -17.9 ps). The partition has
# no generated clock, whose latency a session with several corners would
# mix; the top, which has them in the functional mode, keeps one corner a
# session there, and loads both for the shift step, whose mode has none. The
# setup and hold steps' cells are routed with the shift step's, in one
# detailed route (see below).
# ECO_LEVEL names the level, whose routing layers and capacity are those of
# its routing stage. ECO_INPUT and ECO_OUTPUT can name other databases.
source flow/common/setup.tcl
set level $::env(ECO_LEVEL)
set build build/$level
set step $::env(ECO_STEP)
set corner [dict get {setup slow hold fast shift fast} $step]
set input [dict get {setup routed hold eco_setup shift eco_hold} $step]
set output [dict get {setup eco_setup hold eco_hold shift eco} $step]
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
if {[info exists ::env(ECO_OUTPUT)]} {
  set output $::env(ECO_OUTPUT)
}
set mode [expr {$step eq "shift" ? "shift" : "func"}]

# The input's router report: route_drc for the routing stage's database,
# NAME_drc for an ECO step's
set input_report [expr {$input eq "routed" ? "route_drc" : "${input}_drc"}]

# Count the markers in a router's report, which the router writes even
# when it leaves none
proc count_markers {path} {
  if {![file exists $path]} {
    error "eco: the router's report $path is missing"
  }
  set channel [open $path]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}
# Where the input is kept as the output, its router report goes with it,
# so that the next step counts the markers of the database that it reads
proc keep_input_report {} {
  global build input_report output
  file copy -force $build/reports/$input_report.rpt $build/reports/${output}_drc.rpt
}
# Count the input's markers before anything else, so that a missing report
# stops the step at once. The router writes this step's report afresh.
set input_markers [count_markers $build/reports/$input_report.rpt]
file delete -force $build/reports/${output}_drc.rpt

# Read the top's SRAM and partition views of each loaded corner
if {$level eq "lamprey_ecc"} {
  foreach loaded $flow_corners {
    foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
      read_liberty -corner $loaded $platform/lib/NLDM/$sram.lib
    }
    read_liberty -corner $loaded $::env(TOP_CHANNEL_LIB_[string toupper $loaded])
  }
}
read_db $build/$input.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc $build/reports/${output}_check_setup.txt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# Read the input's parasitics for each loaded corner
proc read_corner_spef {path} {
  global flow_corners
  if {[llength $flow_corners] > 1} {
    foreach loaded $flow_corners {
      read_spef -corner $loaded $path
    }
  } else {
    read_spef $path
  }
}
read_corner_spef $build/$input.spef
# At the top, read the constraints again once the parasitics are in. The
# SDC's port delays follow the mean clock arrival at the registers
# (at_mean_arrival), which without parasitics comes out early: on
# top-route-10's global route the ck_mem reference read about 10 ps early
# and hold at FF read -59.8 ns tns against -31.0 ns with the constraints
# read again after the parasitics. The partition keeps the single read
# with which its signed-off ECO (channel-eco-10) was made; its sign-off
# times the ports from the sign-off tool's own reading.
proc reread_top_constraints {} {
  global level mode
  if {$level eq "lamprey_ecc"} {
    read_sdc constraints/$level.$mode.sdc
  }
}
reread_top_constraints

# Route within the layers and with the adjustment of the routing stage
if {$level eq "lamprey_ecc"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
} else {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
}

set block [ord::get_db_block]
set report [open $build/reports/$output.txt w]

# Signal and clock nets without wires: the nets that the setup and hold
# steps left for the shift step's route, and, after the repairs, this
# step's new nets
proc unrouted_nets {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}
set input_unrouted [llength [unrouted_nets]]
if {$input_unrouted} {
  puts $report "input nets without wires, left by the earlier steps: $input_unrouted"
}

# Report the worst setup and hold slack of this corner
proc report_slack {title} {
  global report corner
  puts $report "$title; corners loaded: [join $::flow_corners {, }]; worst slack over them, tns at the $corner corner"
  foreach {side word} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
    puts $report [format "  %-5s worst slack %s ps, tns %.1f ps" $word $slack \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
  }
  flush $report
}
report_slack "before the $step step, extracted"

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Find the scan enable tree, which the timing repairs leave as routed, so
# that hold repair never buffers it. Its slew is repaired with the rest.
proc find_enable_nets {} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}
set enable_nets [find_enable_nets]
puts $report "scan enable nets: [llength $enable_nets]"
flush $report

global_route -start_incremental

# Move each clock buffer whose clock pins are over the clock slew bound to
# the center of those pins, with the tree builder's dummy loads on its
# net. On a gated branch the tree builder can stand a leaf buffer at its
# tree's branch point, away from the registers: on the partition
# u_command_path.pin_clk's leaf buffers stood 20 to 60 um from the pin
# registers at the north edge, and routed, six clock pins read up to
# 89.5 ps at TT against the limit of 60 ps (92.7 ps at SS: these leaves'
# slew is the wire's, and reads about the same at both corners), while the
# clock stage's estimate read them under 50 ps (channel-signoff-8 and its
# rebuild). The bound at SS leaves 10 ps of margin. The step's timing
# keeps the input's parasitics on the moved nets; they are routed again in
# the shift step's route.
proc move_clock_drivers {bound} {
  global block report
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
        # A dummy load: a cell whose outputs drive nothing
        set drives 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set drives 1
          }
        }
        if {!$drives} {
          lappend dummies $inst
        }
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend sinks $pin
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set worst 0
    set x 0.0
    set y 0.0
    foreach pin $sinks {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found sx sy
      set x [expr {$x + double($sx) / [llength $sinks]}]
      set y [expr {$y + double($sy) / [llength $sinks]}]
    }
    if {$worst <= $bound} {
      continue
    }
    lassign [$driver getLocation] old_x old_y
    foreach inst [concat [list $driver] $dummies] {
      set box [$inst getBBox]
      $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
      $inst setPlacementStatus PLACED
    }
    set dbu [$block getDbUnitsPerMicron]
    puts $report [format "clock buffer %s moved from (%.2f, %.2f) to the center of its %d clock pins (%.2f, %.2f), worst slew %.1f ps, with %d dummy loads" \
      [$driver getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [llength $sinks] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $worst [llength $dummies]]
    incr moved
  }
  puts $report "clock buffers moved to their clock pins: $moved"
  flush $report
}
# At the top, the feed buffers drive partition clock pins and lockup
# latches by design, so the move is the partition's alone.
if {$step eq "setup" && $level eq "lamprey_channel"} {
  move_clock_drivers 50
}

# Repair slew and capacitance at the slow corner with the scan controls
# free, since the resizer repairs no net held constant by case analysis:
# the scan enable pins were the only ones over the slew limit after the
# routing stage (channel-signoff-4). The margins are the routing stage's.
if {$step eq "setup"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 10 -verbose
}

# Split each scan enable net whose far pins come within 10% of the slew
# limit into groups of nearby pins, each behind a buffer of its own. The
# resizer counts these nets as clean: their driver's slew is low, and the
# slew at the far pins comes from a long resistive wire to 60 to 80 pins
# (330 ps at SS on channel-signoff-4, against 320 ps).
proc split_enable_net {net_name group_size} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin]
  }
  set loads [lsort -real -index 0 $loads]
  set groups 0
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    incr ::split_buffers
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap load $group {lindex $load 2}] \
      -location [list $x $y] -buffer_name enable_split_$::split_buffers -net_name enable_split_net_$::split_buffers
    incr groups
  }
  return $groups
}
# The specification's data slew limit is 320 ps
if {$step eq "setup"} {
  set slew_bound [expr {0.9 * 320}]
  set split 0
  set split_buffers 0
  foreach net_name $enable_nets {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_bound} {
      set groups [split_enable_net $net_name 20]
      puts $report [format "scan enable net %s split into %d groups (worst slew %.0f ps)" $net_name $groups $worst]
      incr split
    }
  }
  puts $report "scan enable nets split: $split"
  flush $report
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set enable_nets [find_enable_nets]
}
set_dont_touch [get_nets $enable_nets]

# Repair setup at the slow corner. Buffer removal is skipped: on
# channel-route-5 it crashed the resizer (signal 11 in
# Resizer::stitchTrees from UnbufferMove).
if {$step eq "setup"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
}

# Repair functional hold with a margin for the top, where hold inside a
# block reads 4 to 6 ps worse in flat timing. Then repair hold along the
# chains with the scan controls free, since the flow keeps each chain
# link's hold check (flow_scan_link_hold in the shared setup).
# The hold buffers are capped at a share of the cells, the resizer's 20% by
# default. At the top, whose routed clock trees spread ck_mem over 573 to
# 713 ps at SS, the functional repair reached that cap at 11,498 buffers
# with 6.9 ns of misses left (top-eco-2), so mk/top.mk raises it.
set hold_buffer_percent [expr {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 20}]

# Free the kit's delay cells for hold repair where ECO_HOLD_DELAY_CELLS is
# 1. The platform bars every *xp* cell, the HB delay cells among them. At
# the top, most misses are the partitions' inputs from the memory
# controllers' ports, whose buffers must fit in the 4.6 um strip between
# the partitions and the die's north edge: with buffers alone the repair
# took 13,820 cells and legalizing failed there, and with the delay cells
# it took 5,517 (top-eco-2).
if {$step in {hold shift} && [info exists ::env(ECO_HOLD_DELAY_CELLS)] && $::env(ECO_HOLD_DELAY_CELLS)} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}
if {$step eq "hold"} {
  repair_timing -hold -hold_margin 8 -max_buffer_percent $hold_buffer_percent -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 8 -max_buffer_percent $hold_buffer_percent -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Repair hold under the shift constraints. One clock reaches both clock
# ports there, so the banks between ck_mem and ck_half, whose functional
# hold is a multicycle, get a same-edge check, and every input has a
# minimum delay of zero (channel-signoff-5: 688 endpoints at FF).
if {$step eq "shift"} {
  repair_timing -hold -hold_margin 8 -max_buffer_percent $hold_buffer_percent -verbose
}

unset_dont_touch [get_nets $enable_nets]

# Leave free the cells whose every net is still without wires where
# ECO_FREE_UNROUTED is 1, since moving them costs no route. At the top the
# shift step's 765 buffers did not fit among the hold step's delay cells,
# locked, in the strips along the partitions (top-eco-2).
proc unrouted_only {inst names} {
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {![dict exists $names [$net getName]]} {
      return 0
    }
    incr nets
  }
  return [expr {$nets > 0}]
}
set unrouted_names [dict create]
if {[info exists ::env(ECO_FREE_UNROUTED)] && $::env(ECO_FREE_UNROUTED)} {
  foreach net [unrouted_nets] {
    dict set unrouted_names [$net getName] 1
  }
}

# Legalize the new, resized and moved cells among the others, locked
# meanwhile, each with a site clear on either side
set padded {}
set left_free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
    && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    if {[dict size $unrouted_names] && [unrouted_only $inst $unrouted_names]} {
      incr left_free
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![catch {sta::find_instance $name} sta_inst] && $sta_inst ne "NULL" && $sta_inst ne ""} {
    lappend padded $sta_inst
  }
}
# ECO_PADDING sets the clear sites, 1 by default. The top's hold steps
# take none: with one, the delay cells did not fit in the north strip
# (top-eco-2), and without, they were legalized with no other cell moved.
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
puts $report "cells legalized with $padding clear sites on each side: [llength $padded], unrouted cells left free: $left_free"
if {$padding > 0} {
  set_placement_padding -instances $padded -left $padding -right $padding
}

# Legalize again with every cell free where the locked ones leave no room.
# In the top's 3 um strip south of the partitions, 89 of the shift step's
# 765 buffers found no site among them (top-eco-2). Only the cells that
# must make room move, and their nets are routed again below.
if {[catch {detailed_placement} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  set unlocked 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr unlocked
    }
  }
  puts $report "legalizing among locked cells failed (DPL-0036): $unlocked cells unlocked, legalized again"
  flush $report
  detailed_placement
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every net whose pins changed or moved
proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
    && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  puts $report "signal nets without wires after the repairs: [llength $unrouted]"
  # Connect one pin of each again, so that the incremental global route
  # counts the net as changed and gives it a route. A net that an earlier
  # session created has no guides, and the incremental global route of
  # this session does not take it up even so: on channel-eco-9 the 41 new
  # nets of the setup and hold steps stayed without wires and opened
  # (channel-signoff-9). Such a net is made again in this session, under
  # its name and with its pins; a scratch session on that ECO's hold-step
  # database gave all 41 guides so, against none with the pin connected
  # again.
  set remade 0
  foreach net $unrouted {
    if {[llength [$net getGuides]] == 0} {
      set name [$net getName]
      set type [$net getSigType]
      set iterms [$net getITerms]
      set bterms [$net getBTerms]
      foreach iterm $iterms {
        $iterm disconnect
      }
      foreach bterm $bterms {
        $bterm disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      foreach iterm $iterms {
        $iterm connect $net
      }
      foreach bterm $bterms {
        $bterm connect $net
      }
      incr remade
    } else {
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  puts $report "of those, nets without guides made again: $remade"
}
# Write the input again when the repairs changed nothing and every net is routed
if {$moved == 0 && ![llength $unrouted]} {
  puts $report "cells added or changed: 0, nothing to route"
  close $report
  keep_input_report
  exec cp $build/$input.odb $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  puts [exec cat $build/reports/$output.txt]
  exit
}
# Look the nets up by name, since a net without guides was made again above
set destroyed [destroy_wires [lmap name [dict keys $nets] {$block findNet $name}]]
puts $report "cells added or changed: $moved, nets rerouted: [dict size $nets] ($destroyed had wires)"
flush $report

# The setup and hold steps' cells are routed with the shift step's, in one
# detailed route. Each step's route takes more than an hour on the
# partition, about as long as its whole routing stage, however few cells
# it changed (the setup and hold steps of channel-eco-8: 35 and 7 cells).
# The setup and hold steps write their cells placed, their nets unrouted,
# with their input's parasitics. A later step reads a net whose wires were
# destroyed with its old parasitics and a new net with none, which reads
# hold on new nets early, that is pessimistically; the shift step routes
# them all. Setup at the slow corner after the route is read by sign-off.
if {$step in {setup hold}} {
  puts $report "nets left unrouted for the shift step's route: [llength [unrouted_nets]]"
  report_slack "after the $step step, before its route (new nets without parasitics)"
  close $report
  keep_input_report
  global_connect
  write_db $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  puts [exec cat $build/reports/$output.txt]
  exit
}

# Destroy the wires of the untouched nets on which the router would stop.
# A routed net can meet a pin's shape away from all of the pin's access
# points, on the far side of the edge between two detailed-routing
# workers. When the router's third pass (workers of 7 gcells, offset by 5)
# rips up the worker that holds only that contact, it finds the pin there
# with no access point and stops at DRT-1231. On the partition's ECO this
# stopped the setup step twice, after 35 minutes each, at the flops of
# u_read_return's records: record_addr[18] met a flop's D pin 4 nm inside
# the worker west of the pin's access point, and then the scan enable net
# met the next flop's SE pin the same way. Such nets are routed again from
# their global routes.
proc offside_nets {} {
  global block
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  if {[llength $lines_x] < 2 || [llength $lines_y] < 2} {
    error "eco: the database has no gcell grid"
  }
  set origin_x [lindex $lines_x 0]
  set step_x [expr {[lindex $lines_x 1] - $origin_x}]
  set origin_y [lindex $lines_y 0]
  set step_y [expr {[lindex $lines_y 1] - $origin_y}]
  # The third pass's worker that holds a coordinate: its edges lie on the
  # gcell lines 7k - 5
  proc worker_of {c origin step} {
    return [expr {int(floor((($c - $origin) / double($step) + 5) / 7.0))}]
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set offside 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      # The preferred access points, placed
      set transform [$inst getTransform]
      set points {}
      foreach ap [$iterm getPrefAccessPoints] {
        set point [odb::Point]
        lassign [$ap getPoint] px py
        $point setX $px
        $point setY $py
        $transform apply $point
        lappend points [list [worker_of [$point getX] $origin_x $step_x] [worker_of [$point getY] $origin_y $step_y]]
      }
      if {![llength $points]} {
        continue
      }
      set box [$iterm getBBox]
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set cx0 [expr {max($x0, [$box xMin])}]
        set cx1 [expr {min($x1, [$box xMax])}]
        set cy0 [expr {max($y0, [$box yMin])}]
        set cy1 [expr {min($y1, [$box yMax])}]
        if {$cx0 > $cx1 || $cy0 > $cy1} {
          continue
        }
        # The workers of the contact's inside, so that a wire that ends on
        # a worker's edge counts on its own side
        set wx0 [worker_of [expr {$cx0 + 0.5 * min(1, $cx1 - $cx0)}] $origin_x $step_x]
        set wx1 [worker_of [expr {$cx1 - 0.5 * min(1, $cx1 - $cx0)}] $origin_x $step_x]
        set wy0 [worker_of [expr {$cy0 + 0.5 * min(1, $cy1 - $cy0)}] $origin_y $step_y]
        set wy1 [worker_of [expr {$cy1 - 0.5 * min(1, $cy1 - $cy0)}] $origin_y $step_y]
        if {$wx0 == $wx1 && $wy0 == $wy1 && [lsearch -exact $points [list $wx0 $wy0]] < 0} {
          set offside 1
          break
        }
      }
      if {$offside} {
        break
      }
    }
    if {$offside} {
      lappend found $net
    }
  }
  return $found
}
set offside [offside_nets]
puts $report "untouched nets meeting a pin only away from its access points: [llength $offside], wires destroyed [destroy_wires $offside]"
# ECO_DESTROY_NETS names nets on which an earlier run of the same step
# stopped at DRT-1231, so that the route doesn't spend a round finding
# them again. A name that isn't in the database is an error.
if {[info exists ::env(ECO_DESTROY_NETS)] && $::env(ECO_DESTROY_NETS) ne ""} {
  set known {}
  # Split on white space, not as a Tcl list, so that the backslashes of
  # escaped bus brackets stay in the names, as the database has them
  foreach name [regexp -all -inline {\S+} $::env(ECO_DESTROY_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: ECO_DESTROY_NETS names $name, which is not a net"
    }
    lappend known $net
  }
  puts $report "nets named by ECO_DESTROY_NETS: [llength $known], wires destroyed [destroy_wires $known]"
}
flush $report
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_$output.rpt

# Route the changed nets in detail. The router can stop at DRT-1231 on a
# pin of a net that was not touched. Destroy the wires of the nets that it
# names and route once more.
proc route_changes {} {
  global build output
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build/reports/${output}_drc.rpt \
      -drc_report_iter_step 10 \
      -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set pins [lmap {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  if {![llength $pins]} {
    error "eco: DRT-1231 without a pin named in the router's output"
  }
  return $pins
}
# Each round names a new net, so the rounds are bounded. On the partition's
# shift step a second net stopped the route after the first was destroyed
# (channel-eco-12).
set pins [route_changes]
for {set round 1} {[llength $pins]} {incr round} {
  if {$round > 5} {
    error "eco: DRT-1231 still after $round rounds of destroying the named nets"
  }
  set named [dict create]
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which has no net"
    }
    dict set named [[$iterm getNet] getName] [$iterm getNet]
  }
  puts $report "DRT-1231 on [dict keys $named]: wires destroyed [destroy_wires [dict values $named]], routing again"
  flush $report
  set pins [route_changes]
}

set markers [count_markers $build/reports/${output}_drc.rpt]
puts $report "detailed route markers: $markers (input $input_markers)"

# Keep the routed input where the incremental route leaves more markers
# than the input had. On the partition it once stuck at 1,078 markers,
# clock nets against the rails on M1 and M2 (channel-eco-5), which no
# later pass removed.
if {$markers > $input_markers} {
  if {$input_unrouted} {
    error "eco: the $step step's route left $markers markers, more than its input's $input_markers, and its input has nets without wires, so it can't be kept"
  }
  puts $report "the $step step is rejected: the input database is kept"
  close $report
  keep_input_report
  exec cp $build/$input.odb $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  puts [exec cat $build/reports/$output.txt]
  exit
}
global_connect
write_db $build/$output.odb

# Extract again and time this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
read_corner_spef $build/$output.spef
reread_top_constraints
report_slack "after the $step step, extracted"
close $report
puts [exec cat $build/reports/$output.txt]
report_checks -path_delay [dict get {setup max hold min shift min} $step] -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $build/reports/${output}_paths.txt
