# Top floorplan

source flow/lamprey_ecc/setup.tcl

# Read the views and the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_lef $build/lamprey_channel.lef
read_liberty $build/lamprey_channel.lib
read_verilog $netlist
link_design lamprey_ecc
set block [ord::get_db_block]
set db [ord::get_db]

# Sort the instances into partitions, SRAMs and standard cells, counting
# every flop at its scan twin's size
set partitions {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lamprey_channel"} {
    lappend partitions $inst
    continue
  }
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set partitions [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4 || [llength $srams] != 16} {
  error "expected 4 partitions and 16 SRAMs, found [llength $partitions] and [llength $srams]"
}
set sram_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Take the grid from the site and the partition's size from its abstract
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# Round up to a grid step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Set the plan's margins
# The channels between partitions stay under the specification's 10 um after
# place_macro moves a copy by up to one pin grid step (0.144 um) to put its
# pins on track.
set utilization 0.52
set margin [expr {4 * $row_height}]
set halo [expr {4 * $row_height}]
set end_band 5.0
set channel_width [expr {10.0 - 0.144}]
set entry_width 10.0

# Size the port buffer bands from the ports on each partition edge, with
# room for two hold buffers behind each input: an input's minimum delay is
# zero, and the partition's flops behind it are clocked after the top's
# registers that the budget counts from (top-cts-3: up to 75 ps short at
# the fast corner, 12,851 hold buffers with no room in bands sized for the
# port buffers alone)
set port_buffer_area [expr {[um [[$db findMaster $port_buffer] getWidth]] * $row_height}]
set band_hold_area [expr {2 * [um [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
set south_area 0.0
set north_area 0.0
set south_ports 0
set north_ports 0
foreach channel {0 1 2 3} {
  foreach side {south north} interface {phy mc} {
    set ports [get_ports ${interface}${channel}_*]
    set inputs [llength [get_ports ${interface}${channel}_* -filter "direction == input"]]
    set area [expr {[llength $ports] * $port_buffer_area + $inputs * $band_hold_area}]
    set ${side}_area [expr {max([set ${side}_area], $area)}]
    set ${side}_ports [expr {max([set ${side}_ports], [llength $ports])}]
  }
}
set south_band [expr {[snap_up [expr {$south_area / $utilization / $partition_width}] $row_height] + $halo}]
set north_band [expr {[snap_up [expr {$north_area / $utilization / $partition_width}] $row_height] + $halo}]

# Size the center slot for 52% of the top's cells and SRAMs, from the
# outline figures rather than this netlist
source flow/common/outline.tcl
set core_height [snap_up [expr {$south_band + $partition_height + $north_band}] $row_height]
set slot_width [snap_up [expr {($outline_top_cell_area + $outline_sram_area) / $utilization / $core_height}] $site_width]

# Lay out the strip from west to east
set core_x0 $margin
set core_y0 $margin
set partition_x {}
set x [expr {$core_x0 + $end_band}]
lappend partition_x $x
set x [expr {$x + $partition_width + $channel_width}]
lappend partition_x $x
set slot_x0 [expr {$x + $partition_width}]
set slot_x1 [expr {$slot_x0 + $slot_width}]
set x $slot_x1
lappend partition_x $x
set x [expr {$x + $partition_width + $channel_width}]
lappend partition_x $x
set core_x1 [snap_up [expr {$x + $partition_width + $end_band}] $site_width]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site [$site getName]

# Make the routing tracks
# M5 tracks start at 9 nm like M3's, and the partition's must do the same. A
# copy mirrored about the vertical axis keeps both of its pin layers on track
# only when the two grids start at the same offset, which the platform's
# 12 nm for M5 breaks.
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Place the partitions, the east copies mirrored so that every copy's center
# side faces the slot
set partition_y [expr {$core_y0 + $south_band}]
foreach inst $partitions x $partition_x orient {R0 R0 MY MY} {
  if {[catch {place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orient} message]} {
    error "[$inst getName] can't stand $orient with its pins on track ($message). The partition's M3 and\
      M5 tracks must start at the same offset (9 nm), as the top's do, or a mirrored copy has one of its\
      two pin layers off track."
  }
}

# Find each SRAM's channel and role by name
proc sram_channel {inst} {
  if {![regexp {(?:park|pw)[a-z_]*?(\d)} [$inst getName] -> channel]} {
    error "no channel number in SRAM [$inst getName]"
  }
  return $channel
}

set south_row {}
set north_row {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set master [[$inst getMaster] getName]
  set channel [sram_channel $inst]
  switch $master {
    fakeram_256x128 { lappend south_row [list $channel 0 $inst] }
    fakeram7_256x34 { lappend south_row [list $channel 1 $inst] }
    fakeram7_64x256 { lappend north_row [list $channel 0 $inst] }
    default { error "unexpected SRAM master $master" }
  }
}
set south_row [lsort -index 0 -integer [lsort -index 1 -integer $south_row]]
set north_row [lsort -index 0 -integer $north_row]

# Size the pin channel shared by two facing SRAMs
# It holds one retiming register per signal pin and about five hold buffers
# per input, because the fakeram needs 50 ps of hold at every corner.
set register_area [expr {[um [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]] * $row_height}]
set hold_buffer_area [expr {[um [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]] * $row_height}]
proc pin_channel_width {west east} {
  global register_area hold_buffer_area utilization halo
  set area 0.0
  set height 0.0
  foreach inst [list $west $east] {
    set signals 0
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      incr signals
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set area [expr {$area + $signals * $register_area + 5 * $inputs * $hold_buffer_area}]
    set height [expr {max($height, [um [[$inst getMaster] getHeight]])}]
  }
  return [expr {$area / $utilization / $height + 2 * $halo}]
}

# Place one half of a row, neighbours mirrored in pairs to face a shared pin
# channel
proc place_sram_row {insts x0 y top} {
  global halo
  set x $x0
  set index 0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set ypos [expr {$top ? $y - $height : $y}]
    place_macro -macro_name [$inst getName] -location [list $x $ypos] -orientation $orient
    set x [expr {[um [[$inst getBBox] xMax]]}]
    set next [lindex $insts [expr {$index + 1}]]
    if {$next ne ""} {
      if {$orient eq "MY"} {
        set x [expr {$x + [pin_channel_width $inst $next]}]
      } else {
        set x [expr {$x + 2 * $halo}]
      }
    }
    incr index
  }
}

# Measure half a row with its channels
proc row_width {insts} {
  global halo
  set width 0.0
  set index 0
  foreach inst $insts {
    set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    set next [lindex $insts [expr {$index + 1}]]
    if {$next ne ""} {
      if {$index % 2 == 0} {
        set width [expr {$width + [pin_channel_width $inst $next]}]
      } else {
        set width [expr {$width + 2 * $halo}]
      }
    }
    incr index
  }
  return $width
}

# Split a row into the west channels 0 and 1 and the east channels 2 and 3
proc half {row side} {
  set found {}
  foreach item $row {
    if {([lindex $item 0] < 2) == ($side eq "west")} {
      lappend found [lindex $item 2]
    }
  }
  return $found
}
# Place the park SRAMs along the south side, leaving the spine between the
# halves
set south_west [half $south_row west]
set south_east [half $south_row east]
set spine_width [expr {$slot_width - 2 * $entry_width - [row_width $south_west] - [row_width $south_east]}]
if {$spine_width < 2 * $entry_width} {
  error "center slot of $slot_width um leaves a spine of $spine_width um for the south SRAM row"
}
place_sram_row $south_west [expr {$slot_x0 + $entry_width}] $core_y0 0
place_sram_row $south_east [expr {$slot_x1 - $entry_width - [row_width $south_east]}] $core_y0 0

# Place the pending-write SRAMs along the north side, at the ends of the slot
set north_west [half $north_row west]
set north_east [half $north_row east]
place_sram_row $north_west [expr {$slot_x0 + $entry_width}] $core_y1 1
place_sram_row $north_east [expr {$slot_x1 - $entry_width - [row_width $north_east]}] $core_y1 1

# Check that the rows clear each other
set south_top 0.0
foreach inst [concat $south_west $south_east] {
  set south_top [expr {max($south_top, [um [[$inst getBBox] yMax]])}]
}
set north_bottom $core_y1
foreach inst [concat $north_west $north_east] {
  set north_bottom [expr {min($north_bottom, [um [[$inst getBBox] yMin]])}]
}
if {$north_bottom - $south_top < 2 * $halo} {
  error "SRAM rows overlap: south row ends at $south_top um, north row starts at $north_bottom um"
}

# Cut the rows around every macro and insert taps
# Use the partition's tap master. The top's well check takes as taps only
# the masters that the top itself places, so with another master every
# n-well inside the partitions reads as untied.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Place each PHY and memory-controller pin straight across from the
# partition pin that it feeds
foreach channel {0 1 2 3} {
  set partition [lindex $partitions $channel]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^(phy|mc)${channel}_(.*)\$" $name -> interface rest]} {
      continue
    }
    set iterm [$partition findITerm ${interface}_$rest]
    if {$iterm eq "NULL"} {
      error "$name has no pin ${interface}_$rest on [$partition getName]"
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$interface eq "phy" ? 0 : $die_height}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [um [$shape getDX]] [um [$shape getDY]]] -force_to_die_boundary
  }
}

# Put the clock, reset and test pins mid-south under the spine and the RAS
# sideband at the west end
set spine_center [expr {($slot_x0 + $slot_x1) / 2}]
set entry_pins [get_ports {ck_mem ck_shift div_sync rst_mem_n rst_half_n rst_qtr_n test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:[expr {$spine_center - 10}]-[expr {$spine_center + 10}] -pin_names $entry_pins
set_io_pin_constraint -region left:[expr {$die_height / 2 - 15}]-[expr {$die_height / 2 + 15}] -pin_names [get_ports ras_*]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Fence the clock root right above the clock entry, so that the trees start
# at the middle of the strip. The partitions' half_phase registers stay out,
# so that each can stand near its own partition.
set root_x0 [expr {$spine_center - 6.0}]
set root_y0 $core_y0
set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $root_x0] [ord::microns_to_dbu $root_y0] \
  [ord::microns_to_dbu [expr {$root_x0 + 12.0}]] [ord::microns_to_dbu [expr {$root_y0 + 6.0}]]
set group [odb::dbGroup_create $region clock_root]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clock_root.* $name] && ![string match u_clock_root.channel_half_phase* $name]} {
    $group addInst $inst
  }
}

# Record the derived sizes
set lines [list \
  [format "top cell area      %9.1f um2" $cell_area] \
  [format "SRAM area          %9.1f um2" $sram_area] \
  [format "partition          %9.3f x %.3f um" $partition_width $partition_height] \
  [format "south band         %9.3f um for %d ports" $south_band $south_ports] \
  [format "north band         %9.3f um for %d ports" $north_band $north_ports] \
  [format "center slot        %9.3f x %.3f um, x from %.3f to %.3f" $slot_width $core_height $slot_x0 $slot_x1] \
  [format "south row spine    %9.3f um" $spine_width] \
  [format "die                %9.3f x %.3f um" $die_width $die_height]]
set report [open $build/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $build/floorplan.odb
