# Top placement

source flow/lamprey_ecc/setup.tcl
read_liberty $build/lamprey_channel.lib
read_db $build/scan.odb
set block [ord::get_db_block]

# Set wire parasitics
# The platform gives M8 and M9 no resistance, which stops any drop analysis
# on the mesh, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep to the platform's cell choices
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Read the functional constraints
read_sdc constraints/lamprey_ecc.func.sdc

# Buffer every port. buffer_ports skips the scan controls and the shift
# clock because they are under case analysis, so those get their buffers by
# name.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode ck_shift} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Keep the logic in the center slot. Left free, the placer spread about
# 8,000 of the top's cells into the port bands and the channels beside the
# partitions, near the outer partitions' center-side pins, and their nets
# then crossed the inner partitions on M6, the only free horizontal layer
# over a partition, which global routing could not carry (top-route-1 and
# -2: 51,309 overflows, all horizontal, over u_channel1 and u_channel2).
# Buffers of ports outside the slot stand next to their ports, spread over
# the rows of their band, and stay fixed while the rest is placed globally
# behind blockages over everything west and east of the slot. The blockages
# go before legalization, so that later stages may put buffers there.
set partition_boxes [lmap name {u_channel1 u_channel2} {[$block findInst $name] getBBox}]
set slot_x0 [[lindex $partition_boxes 0] xMax]
set slot_x1 [[lindex $partition_boxes 1] xMin]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set partition_y0 [[lindex $partition_boxes 0] yMin]
set partition_y1 [[lindex $partition_boxes 0] yMax]
set halo [expr {4 * $row_height}]
set pinned [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $slot_x0 && $x < $slot_x1} {
    continue
  }
  # Band rows clear of the partition's halo: south below it, north above
  # it, and for the ports at the west end the rows beside the port
  if {$y <= [$core yMin]} {
    set rows [list [$core yMin] [expr {$partition_y0 - $halo - $row_height}]]
  } elseif {$y >= [$core yMax]} {
    set rows [list [expr {$partition_y1 + $halo}] [expr {[$core yMax] - $row_height}]]
  } else {
    set x [expr {[$core xMin] + $row_height}]
    set rows [list [expr {$y - 8 * $row_height}] [expr {$y + 8 * $row_height}]]
  }
  dict lappend pinned $rows [list $buffer $x]
}
set pinned_count 0
dict for {rows items} $pinned {
  lassign $rows low high
  set row_count [expr {max(1, ($high - $low) / $row_height + 1)}]
  set index 0
  foreach item [lsort -integer -index 1 $items] {
    lassign $item buffer x
    set y [expr {$low + ($index % $row_count) * $row_height}]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus FIRM
    incr index
    incr pinned_count
  }
}

# Fix each lockup latch beside the scan_out pin that feeds it, where the
# scan stitch keeps it. Left free, it would be placed in the slot, behind
# the blockages below, and its links buffered for that place.
set lockups {}
foreach inst [$block getInsts] {
  if {![string match lockup_* [$inst getName]]} {
    continue
  }
  set source [[[$inst findITerm D] getNet] getFirstOutput]
  if {$source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} {
    error "place: lockup latch [$inst getName] is not fed from a partition pin"
  }
  set box [$source getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - round(1.5 * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus FIRM
  lappend lockups $inst
}
puts "place: [llength $lockups] lockup latches fixed beside their partitions' scan_out pins"

set blockages [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] $slot_x0 [$core yMax]] \
  [odb::dbBlockage_create $block $slot_x1 [$core yMin] [$core xMax] [$core yMax]]]
puts "place: $pinned_count port buffers fixed beside their ports outside the slot"

# The placer counts the blockages into the clock root's fence as well, and
# diverged at its first step (GPL-0304). The fence's cells are fixed in it
# by hand instead while the rest is placed, and fenced again after.
set fence [lindex [[$block findRegion clock_root] getBoundaries] 0]
lassign [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] fence_x0 fence_y0 fence_x1 fence_y1
set fence_insts [[$block findGroup clock_root] getInsts]
odb::dbGroup_destroy [$block findGroup clock_root]
odb::dbRegion_destroy [$block findRegion clock_root]
set x $fence_x0
set y $fence_y0
foreach inst $fence_insts {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $fence_x1} {
    set x $fence_x0
    set y [expr {$y + 2 * $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + 4 * 54}]
}

# Place globally, timing-driven
global_placement -density 0.60 -timing_driven

# Free the port buffers and the ground outside the slot again
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {rows items} $pinned {
  foreach item $items {
    [lindex $item 0] setPlacementStatus PLACED
  }
}
foreach inst $lockups {
  $inst setPlacementStatus PLACED
}
set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region clock_root]
foreach inst $fence_insts {
  $group addInst $inst
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, then repair the long nets that legalizing has pushed past the
# slew limit and legalize their new buffers
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the new buffers' supply pins
global_connect

# Find the center slot between the inner partitions
set partition_boxes {}
foreach name {u_channel1 u_channel2} {
  lappend partition_boxes [[$block findInst $name] getBBox]
}
set core [$block getCoreArea]
set slot_x0 [[lindex $partition_boxes 0] xMax]
set slot_x1 [[lindex $partition_boxes 1] xMin]
set slot_area [expr {[um [expr {$slot_x1 - $slot_x0}]] * [um [$core dy]]}]

# Count cells and area in the slot
set cells 0
set taps 0
set slot_cells 0
set slot_area_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lamprey_channel"} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {![$master isBlock]} {
    incr cells
  }
  if {$center > $slot_x0 && $center < $slot_x1} {
    set slot_area_used [expr {$slot_area_used + $area}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr slot_cells
    }
  }
}

# Report the placement
set lines [list \
  [format "placed cells       %9d (and %d taps)" $cells $taps] \
  [format "cells in slot      %9d" $slot_cells] \
  [format "slot utilization   %9.1f %%" [expr {100.0 * $slot_area_used / $slot_area}]]]
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set path [lindex [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    lappend lines [format "setup WNS %-8s      none" $name]
  } else {
    lappend lines [format "setup WNS %-8s %9.1f ps" $name [get_property $path slack]]
  }
}
set report [open $build/place.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Save a picture of the placement without the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/placed.png

write_db $build/placed.odb
