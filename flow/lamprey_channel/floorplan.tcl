# Channel partition floorplan

source flow/common/setup.tcl
set build build/lamprey_channel
set netlist $build/orfs/results/asap7/lamprey_channel/base/1_2_yosys.v

# Read the synthesized netlist
foreach lef $asap7_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design lamprey_channel
source $platform/setRC.tcl
read_constraints constraints/lamprey_channel.func.sdc $build/reports/floorplan_check_setup.txt

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cell area with every flop at its scan twin's size
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops" [llength [$block getInsts]] $flops $cell_area]

# Take the top's areas from the outline figures
source flow/common/outline.tcl
set top_cell_area $outline_top_cell_area
set sram_area $outline_sram_area
puts [format "floorplan: top cells %.1f um2 with scan flops, SRAMs %.1f um2" $top_cell_area $sram_area]

# Solve the strip for 4.5:1
# The partition's width follows from its height at 52%, the top's height
# adds the port bands (3.24 and 4.86 um) and margins, and the center slot
# holds the top's cells and SRAMs at 52%. The fixed widths are the end
# bands, the plain channels and the margins.
set site_width 0.054
set row_height 0.270
set margin 1.08
set utilization 0.52
set aspect 4.5
set bands [expr {3.24 + 4.86}]
set fixed_width [expr {2 * $margin + 2 * 5.0 + 2 * (10.0 - 0.144)}]
proc strip {height} {
  global cell_area top_cell_area sram_area margin row_height site_width utilization bands fixed_width
  set core_height [expr {floor(($height - 2 * $margin) / $row_height) * $row_height}]
  set core_width [expr {ceil($cell_area / $utilization / $core_height / $site_width) * $site_width}]
  set width [expr {$core_width + 2 * $margin}]
  set top_core_height [expr {ceil(($height + $bands) / $row_height - 1e-9) * $row_height}]
  set slot_width [expr {($top_cell_area + $sram_area) / $utilization / $top_core_height}]
  return [list $core_height $core_width $width [expr {$fixed_width + 4 * $width + $slot_width}] \
    [expr {$top_core_height + 2 * $margin}]]
}
set low 100.0
set high 250.0
for {set step 0} {$step < 60} {incr step} {
  set height [expr {($low + $high) / 2}]
  lassign [strip $height] core_height core_width die_width strip_width strip_height
  if {$strip_width / $strip_height > $aspect} {
    set low $height
  } else {
    set high $height
  }
}
set die_height [expr {$core_height + 2 * $margin}]
lassign [strip $die_height] core_height core_width die_width strip_width strip_height
puts [format "floorplan: partition %.3f x %.3f um, strip %.1f x %.1f um (%.2f:1)" \
  $die_width $die_height $strip_width $strip_height [expr {$strip_width / $strip_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Put M5 tracks on the M3 offset. A copy mirrored about the vertical axis
# keeps both pin layers on the top's tracks only when their offsets are equal.
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Insert well taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Index the ports by bus
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses [$bterm getName] {}
  }
}

# Expand bus and port names into pin names, low bit first
proc pins {args} {
  global buses
  set names {}
  foreach bus $args {
    if {![dict exists $buses $bus]} {
      error "floorplan: the netlist has no port $bus"
    }
    set bits [lsort -integer [dict get $buses $bus]]
    if {![llength $bits]} {
      lappend names $bus
    }
    foreach bit $bits {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

# Spread pins evenly over one stretch of an edge, cycling through the
# layers and snapping each pin to a track of its own layer. Pins are 0.2 um
# long and located by their centers. The stretch
# fails if its pins would take more than 60% of the layers' tracks.
set placed [dict create]
proc place_edge_pins {names edge from to layers} {
  global block dbu die_width die_height placed used
  set tracks 0
  foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$edge eq "east" ? [$grid getGridY] : [$grid getGridX]}]
    set origin($layer) [lindex $lines 0]
    set pitch($layer) [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set tracks [expr {$tracks + int(($to - $from) * $dbu / $pitch($layer))}]
  }
  set fill [expr {double([llength $names]) / $tracks}]
  if {$fill > 0.6} {
    error [format "floorplan: %d pins on %s between %.2f and %.2f um fill %.0f%% of the tracks" \
      [llength $names] $edge $from $to [expr {100 * $fill}]]
  }

  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {round((($from + ($index + 0.5) * $step) * $dbu - $origin($layer)) / $pitch($layer))}]
    if {[info exists used($edge,$layer,$along)]} {
      error "floorplan: $name and $used($edge,$layer,$along) meet on one $layer track"
    }
    set used($edge,$layer,$along) $name
    set along [expr {($origin($layer) + $along * $pitch($layer)) / double($dbu)}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - 0.1}]] \
          -pin_size [list $width 0.2] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $along 0.1] \
          -pin_size [list $width 0.2] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.1}] $along] \
          -pin_size [list 0.2 $width] -force_to_die_boundary
      }
    }
    dict set placed $name $edge
    incr index
  }
  return $fill
}

# North and south edges are cut into 19 slots: the 18 sub-channels west to
# east with the control slot between sub-channels 8 and 9. Host data bits sit
# over the sub-channel of their symbol, so both edges line up with the
# read and write data flow.
set slot_width [expr {$core_width / 19}]
set control_slot 9
proc slot_span {position} {
  global margin slot_width
  return [list [expr {$margin + $position * $slot_width}] [expr {$margin + ($position + 1) * $slot_width}]]
}
proc sub_channel_span {sub_channel} {
  return [slot_span [expr {$sub_channel < 9 ? $sub_channel : $sub_channel + 1}]]
}
set vertical_layers {M3 M5}

# Place the PHY data by sub-channel on the south edge
for {set sub_channel 0} {$sub_channel < 18} {incr sub_channel} {
  set names {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $sub_channel + $bit}]
    lappend names "phy_rd_data\[$index\]" "phy_wr_data\[$index\]"
  }
  place_edge_pins $names south {*}[sub_channel_span $sub_channel] $vertical_layers
}

# Place the PHY command, clocks, resets and test pins in the south control slot
set names [pins phy_cmd_addr phy_cmd_write phy_cmd_valid phy_rd_valid phy_wr_valid \
  rst_mem_n mem_in_reset half_phase ck_mem ck_half rst_half_n half_in_reset \
  scan_en test_mode scan_in scan_out]
place_edge_pins $names south {*}[slot_span $control_slot] $vertical_layers

# Place host data over the sub-channel of its symbol on the north edge
for {set symbol 0} {$symbol < 16} {incr symbol} {
  set names {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {128 * $quarter + 8 * $symbol + $bit}]
      lappend names "mc_wr_data\[$index\]" "mc_rd_data\[$index\]"
    }
  }
  place_edge_pins $names north {*}[sub_channel_span $symbol] $vertical_layers
}

# Place the memory controller's command and handshakes in the north control slot
set names [pins mc_cmd_valid mc_cmd_ready mc_cmd_op mc_cmd_addr mc_cmd_tag \
  mc_wr_valid mc_wr_ready mc_rd_valid mc_rd_tag mc_rd_status mc_rd_last]
place_edge_pins $names north {*}[slot_span $control_slot] $vertical_layers

# Place the center-side ports on the east edge in bands stacked from the
# north end, each level with or next to the top's SRAM pins that it feeds.
# The outer partitions' buses cross the inner partitions on the top's M6
# alone, so a band holds at most 8 pins per um, about 60% of the M6 tracks
# that the top's straps leave free, and the south end stays free for the
# top's own nets to the outer partitions' south edge.
set band_density 8.0

# Put the park check symbols at the south end, nearest the 256x34
set park_data_bits {}
for {set bit 256} {$bit < 288} {incr bit} {
  lappend park_data_bits "park_data\[$bit\]"
}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend park_data_bits "park_data\[$bit\]"
}

# Stack the bands: requests, read data, spine ports, then park data
set center_bands [list \
  pw_request [pins pw_req_data pw_req_valid pw_req_write pw_req_addr] \
  pw_read [pins pw_rd_valid pw_rd_data] \
  spine [pins scrub_req scrub_force scrub_addr scrub_ack \
    ras_ev_valid ras_ev_fail ras_ev_kind ras_ev_addr ras_ev_beats ras_ev_corr \
    cfg_valid cfg_data cfg_done cfg_lane_map] \
  park [concat [pins park_flags] $park_data_bits [pins park_valid park_row]]]

# Place each band right below the one before it
set band_top [expr {$margin + $core_height}]
set band_report {}
foreach {band names} $center_bands {
  set band_bottom [expr {$band_top - [llength $names] / $band_density}]
  if {$band_bottom < $margin} {
    error [format "floorplan: the %s band needs %.1f um below %.2f um, beyond the core" \
      $band [expr {[llength $names] / $band_density}] $band_top]
  }
  set fill [place_edge_pins $names east $band_bottom $band_top {M4}]
  lappend band_report [format "east band %-10s %4d pins from %7.2f to %7.2f um, M4 fill %.0f%%" \
    $band [llength $names] $band_bottom $band_top [expr {100 * $fill}]]
  set band_top $band_bottom
}

# Require a place for every port
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: no side is planned for [llength $unplaced] ports: [lrange $unplaced 0 20]"
}

# Report the edges
set report [open $build/reports/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "cell area %.1f um2 with scan flops, utilization %.1f%%" $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]
foreach edge {north south east} {
  puts $report "$edge pins [llength [dict keys [dict filter $placed value $edge]]]"
}
puts $report [join $band_report \n]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/floorplan.odb
