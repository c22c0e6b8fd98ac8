# Channel timing ECO on the routed database
#
# The routed partition missed sign-off by -66 ps of setup (pw_rd_data into
# u_pending_port.read_data, behind hold buffers), -13 to -14 ps of hold and
# data slew on 76 pins at SS (channel-signoff-1). This stage repairs them on
# the routed database from its extracted parasitics, moves only new and
# resized cells, and reroutes only the nets whose pins changed.

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/routed.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/lamprey_channel.func.sdc $build/reports/eco_check_setup.txt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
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

global_route -start_incremental

# Repair slew and capacitance, then setup, then hold with a margin for the
# top, where hold inside a block reads 4 to 6 ps worse in flat timing. The
# scan controls are freed for the hold repair so that it covers the chains.
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize the new and resized cells among the others, locked meanwhile.
# The new and resized cells keep a site clear on each side: abutting an
# untouched flop, one left its scan enable pin without an access point, and
# detailed routing stopped there (DRT-1231).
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

# Route the changed nets in detail. The router can stop on a pin that the
# new cells left without an access point (DRT-1231), on a net that was not
# touched; that net's wires are destroyed too and the routing run again.
set attempts 0
while {[catch {
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
} message]} {
  incr attempts
  # The error names only its code; the pin is in the session's log
  set log_text ""
  if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
    set channel [open $::env(ECO_LOG)]
    set log_text [read $channel]
    close $channel
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log_text]
  if {$attempts > 8 || $message ne "DRT-1231" || ![llength $pins]} {
    error "eco: detailed routing stopped: $message"
  }
  set pin_name [lindex $pins end]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "eco: detailed routing stopped on $pin_name, which names no instance: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts $report "detailed routing stopped on $pin_name (DRT-1231); net [$net getName] rerouted"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
