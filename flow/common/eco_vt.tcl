# Vt step of the timing ECO: faster cells on the last setup misses
#
# On the routed ECO database, the cells of each path that misses setup at
# the slow corner in the functional mode, or comes within ECO_VT_MARGIN of
# it, are swapped for the SLVT cell of the same function and size. The
# kit's three Vt flavours of a cell share one footprint and one pin layout,
# so no cell moves and no wire changes, and the routed database's
# parasitics still hold. Two more sessions time the result
# (ECO_VT_CHECK=func, then shift): each stops the stage where hold at
# either corner through a swapped cell falls under ECO_VT_HOLD_MARGIN, and
# the functional one where setup still misses at the slow corner.
#
# On channel-eco-13's layout, sign-off read setup -8.0 ps at SS from
# half_phase to phase, through three hold buffers and the port buffer
# (channel-signoff-11), where the ECO's own timer read -1.0 ps. The sign-off
# tool places the port delays from its own reading of the registers' mean
# clock arrival, so the step works to a margin above zero.
#
# ECO_LEVEL names the level; the step reads eco.odb and eco.spef and writes
# eco_vt.odb, its parasitics and a list of the swapped cells.
source flow/common/setup.tcl
set level $::env(ECO_LEVEL)
set build build/$level
set margin [expr {[info exists ::env(ECO_VT_MARGIN)] ? $::env(ECO_VT_MARGIN) : 15.0}]
set hold_margin [expr {[info exists ::env(ECO_VT_HOLD_MARGIN)] ? $::env(ECO_VT_HOLD_MARGIN) : 5.0}]
set check [expr {[info exists ::env(ECO_VT_CHECK)] ? $::env(ECO_VT_CHECK) : ""}]
if {$flow_corners ne {slow fast}} {
  error "eco_vt: load the slow and the fast corner (FLOW_CORNERS='slow fast'), not $flow_corners"
}
if {$check ni {"" func shift}} {
  error "eco_vt: ECO_VT_CHECK is func or shift, not $check"
}
set mode [expr {$check eq "shift" ? "shift" : "func"}]
set input [expr {$check eq "" ? "eco" : "eco_vt"}]
read_db $build/$input.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc $build/reports/eco_vt_${mode}[expr {$check eq "" ? "" : "_check"}]_check_setup.txt
foreach loaded $flow_corners {
  read_spef -corner $loaded $build/$input.spef
}
set block [ord::get_db_block]

# Worst slack of one side at one corner, in ps, through the given pins or
# over the design; "none" where no path is constrained
proc worst {side corner {pins {}}} {
  if {[llength $pins]} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -through $pins -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Check the swapped database: in the functional mode, setup at the slow
# corner and hold at both through the swapped cells; in the shift mode,
# hold at both through them
if {$check ne ""} {
  set report [open $build/reports/eco_vt.txt a]
  set channel [open $build/reports/eco_vt_cells.txt]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  set missed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_vt: swapped cell $name is not in $build/eco_vt.odb"
    }
    foreach corner {slow fast} {
      set slack [worst min $corner [output_pins $inst]]
      if {$slack ne "none" && $slack < $hold_margin} {
        puts $report "$mode mode: hold $slack ps at the $corner corner through $name, under $hold_margin ps"
        incr missed
      }
    }
  }
  puts $report "$mode mode after the swaps: setup [worst max slow] ps slow, hold [worst min slow] ps slow and [worst min fast] ps fast; hold checks through swapped cells below the margin: $missed"
  close $report
  puts [exec cat $build/reports/eco_vt.txt]
  if {$missed} {
    error "eco_vt: $missed $mode-mode hold checks through swapped cells fall under $hold_margin ps"
  }
  if {$mode eq "func" && [worst max slow] ne "none" && [worst max slow] < 0} {
    error "eco_vt: setup still misses at the slow corner after the swaps"
  }
  exit
}

set report [open $build/reports/eco_vt.txt w]
puts $report "before: setup [worst max slow] ps slow, hold [worst min fast] ps fast (functional mode)"

# The SLVT cell of the same function and size, or "" where the cell is
# SLVT already or has no such twin
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# On each path within the margin, take the cells with a faster twin in the
# order of their estimated gain, until the estimates cover the path's
# shortfall. The estimate is a share of the stage's delay at the slow
# corner: a quarter for an RVT cell and an eighth for an LVT one, under
# what the swaps gave on channel-eco-13, where four cells on the
# half_phase path (three RVT hold buffers and an LVT port buffer, 136.6 ps
# of stages) gained 44.4 ps. Each swap also shortens the path's hold, by
# about a third as much at the fast corner, so no more cells are swapped
# than the shortfall takes. The timer is not asked again after a swap: in
# this build it stops on an assertion in its timing graph (TableBlock) at
# the first query after a cell is replaced. The swaps are made last, and
# the result is timed in sessions of its own (ECO_VT_CHECK=func and shift).
set swapped {}
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
puts $report "paths within $margin ps of setup at the slow corner: [llength $paths]"
foreach path $paths {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set master [faster_master $inst]
      if {![[$inst getMaster] isSequential] && $master ne "" && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
        set share [expr {[string match *_ASAP7_75t_R [[$inst getMaster] getName]] ? 0.25 : 0.125}]
        lappend stages [list [expr {$share * ($arrival - $previous)}] [$inst getName]]
      }
    }
    set previous $arrival
  }
  set shortfall [expr {$margin - [get_property $path slack]}]
  set cells {}
  set gain 0.0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    if {$gain >= $shortfall} {
      break
    }
    lassign $stage estimate name
    set gain [expr {$gain + $estimate}]
    lappend cells $name
    if {[lsearch -exact $swapped $name] < 0} {
      lappend swapped $name
    }
  }
  puts $report [format "  slack %.1f ps to %s, estimated gain %.1f ps: %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] $gain [expr {[llength $cells] ? [join $cells {, }] : "no cell to swap"}]]
}
foreach name $swapped {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster [faster_master $inst]]} {
    error "eco_vt: $name could not take [[faster_master $inst] getName]"
  }
  puts $report "  $name: $old to [[$inst getMaster] getName]"
}
puts $report "cells swapped: [llength $swapped]"
close $report

set channel [open $build/reports/eco_vt_cells.txt w]
puts $channel [join $swapped "\n"]
close $channel
write_db $build/eco_vt.odb
file copy -force $build/eco.spef $build/eco_vt.spef
file copy -force $build/reports/eco_drc.rpt $build/reports/eco_vt_drc.rpt
puts [exec cat $build/reports/eco_vt.txt]
