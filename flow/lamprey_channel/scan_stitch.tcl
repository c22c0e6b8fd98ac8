# Channel scan chain stitching

source flow/common/setup.tcl
set build build/lamprey_channel
read_db $build/placed.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# Find the clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set source [clock_source [[$inst findITerm A] getNet]]
      } else {
        error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
      }
    }
  }
  set clock_of($net) $source
  return $source
}

# Sort the scan flops by clock domain
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain ni {ck_mem ck_half}} {
    error "scan_stitch: [$inst getName] is clocked from '$domain', not from ck_mem or ck_half"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[string match *first_stage* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
  puts "scan_stitch: $domain has [llength $flops] scan flops"
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages"

# Share the chains between the domains in proportion to their flops
set shares [dict create]
set given 0
foreach domain [lsort [dict keys $domains]] {
  set share [expr {max(1, round(double($chain_count) * [llength [dict get $domains $domain]] / $total))}]
  dict set shares $domain $share
  incr given $share
}
set largest [lindex [lsort -index 1 -integer [lmap {domain flops} $domains {list $domain [llength $flops]}]] end 0]
dict incr shares $largest [expr {$chain_count - $given}]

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

# Cut each domain into vertical strips, one a chain. A chain runs north up
# the west half of its strip and back south down the east half, so both of
# its ends lie near the scan pins on the south edge.
set chains {}
dict for {domain flops} $domains {
  set flops [lsort -real -index 1 $flops]
  set count [dict get $shares $domain]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * [llength $flops] / $count}]
    set to [expr {($chain + 1) * [llength $flops] / $count - 1}]
    set strip [lrange $flops $from $to]
    set middle [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $strip $middle end] 0]]
    set center [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
    lappend chains [list $center $domain [lmap flop $order {lindex $flop 0}]]
  }
}

# Keep a synchronizer's first stage off the end of a chain
set checked {}
foreach chain $chains {
  lassign $chain center domain names
  set last [llength $names]
  while {[lindex $names [incr last -1]] in $first_stages} {
    if {$last == 0} {
      error "scan_stitch: a $domain chain holds nothing but synchronizer first stages"
    }
  }
  if {$last != [llength $names] - 1} {
    set names [concat [lrange $names 0 [expr {$last - 1}]] [lrange $names [expr {$last + 1}] end] [list [lindex $names $last]]]
  }
  lappend checked [list $center $domain $names]
}

# Number the chains west to east, as their scan pins stand
set chains [lsort -real -index 0 $checked]

# Connect each chain: scan_in through a port buffer to the first SI, every
# QN to the next SI, and the last QN into the buffer that drives scan_out.
# The buffer at scan_out was tied low by synthesis.
set tie_nets {}
set index 0
foreach chain $chains {
  lassign $chain center domain names
  set previous ""
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous eq ""} {
      $si connect [[$block findBTerm "scan_in\[$index\]"] getNet]
    } else {
      $si connect [[[$block findInst $previous] findITerm QN] getNet]
    }
    set previous $name
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] has no port buffer"
  }
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend tie_nets [$input getNet]
    $input disconnect
  }
  $input connect [[[$block findInst $previous] findITerm QN] getNet]
  incr index
}

# Remove tie cells left without loads
set removed 0
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_stitch: removed $removed tie cells"

# Buffer every scan_in port beside its pin
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, 1.5)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_in_${index}_port_buffer -net_name scan_in_${index}_buffered
}

# Legalize the new buffers
detailed_placement
check_placement -verbose
global_connect

# Check every chain by walking it from its pins
set index 0
foreach chain $chains {
  lassign $chain center domain names
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "scan_stitch: scan_in\[$index\] drives [llength [$port_net getITerms]] pins, not one port buffer"
  }
  set net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]
  set walked 0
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
    if {[$next getName] ne [lindex $names $walked]} {
      error "scan_stitch: chain $index reaches [$next getName] where [lindex $names $walked] was planned"
    }
    incr walked
    set net [[$next findITerm QN] getNet]
  }
  set reaches_port 0
  foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] findITerm A] getNet] eq $net} {
      set reaches_port 1
    }
  }
  if {$walked != [llength $names] || !$reaches_port} {
    error "scan_stitch: chain $index walks $walked of [llength $names] flops and [expr {$reaches_port ? {} : {does not }}]reach scan_out\[$index\]"
  }
  incr index
}

# Write the chain description
set report [open $build/chains.txt w]
puts $report "# Scan chains of lamprey_channel"
puts $report "# Shift with scan_en at 1. Each link runs from QN to the next SI, so every flop"
puts $report "# holds the complement of the flop before it and scan_out gives the complement"
puts $report "# of the last flop. A chain inverts its stream when its length is odd."
puts $report "# Flops are listed from scan_in to scan_out by their netlist names, unescaped."
set index 0
foreach chain $chains {
  lassign $chain center domain names
  puts $report [format "chain %d domain %s length %d scan_in\[%d\] scan_out\[%d\] inverts %s" \
    $index $domain [llength $names] $index $index [expr {[llength $names] % 2 ? "yes" : "no"}]]
  foreach name $names {
    puts $report "  [string map {\\ {}} $name]"
  }
  puts [format "scan_stitch: chain %2d %-7s %5d flops, %s" $index $domain [llength $names] \
    [expr {[llength $names] % 2 ? "inverting" : "not inverting"}]]
  incr index
}
close $report

write_db $build/stitched.odb
