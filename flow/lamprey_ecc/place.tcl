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

# Buffer every port. buffer_ports skips the scan controls because they are
# under case analysis, so those get their buffers by name.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Place globally, timing-driven
global_placement -density 0.60 -timing_driven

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
