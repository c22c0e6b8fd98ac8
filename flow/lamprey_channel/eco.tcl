# Channel timing ECO on the routed database

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/routed.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/lamprey_channel.func.sdc $build/reports/eco_check_setup.txt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# Load both corners in one session. Both clocks enter the partition at its
# pins, so no divider mixes the slow corner's latency into the fast one.
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef

set block [ord::get_db_block]
set report [open $build/reports/eco.txt w]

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
report_slack "before the ECO, extracted"

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep the scan enable tree out of the repairs, so that functional hold
# repair never buffers it. Chain hold is repaired in a pass of its own.
set enable_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend enable_nets [[$iterm getNet] getName]
  }
}
set enable_nets [lsort -unique $enable_nets]
set_dont_touch [get_nets $enable_nets]
puts $report "scan enable nets kept as routed: [llength $enable_nets]"
flush $report

global_route -start_incremental

# Repair slew and capacitance, then setup, then functional hold with a
# margin for the top, where hold inside a block reads 4 to 6 ps worse in
# flat timing
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Repair hold along the chains with the scan controls free. Every chain
# stays in one clock domain, so this covers the shift mode's paths.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize the new and resized cells among the others, locked meanwhile,
# each with a site clear on either side
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![catch {sta::find_instance $name} sta_inst] && $sta_inst ne "NULL" && $sta_inst ne ""} {
    lappend padded $sta_inst
  }
}
puts $report "cells legalized with a clear site on each side: [llength $padded]"
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every net whose pins changed or moved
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
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $report "cells added or changed: $moved, nets rerouted: [dict size $nets] ($destroyed had wires)"
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

# Route the changed nets in detail. On the partition's routed databases this
# has stopped at DRT-1231 on an untouched flop's scan enable pin every time
# (channel-eco-1 to -4), with the scan enable nets and every scan flop
# untouched; the stage then fails.
detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set channel [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts $report "detailed route markers: $markers"
global_connect
write_db $build/eco.odb

# Extract again and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
report_slack "after the ECO, extracted"
close $report
puts [exec cat $build/reports/eco.txt]
