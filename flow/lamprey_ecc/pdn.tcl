# Top power grid

source flow/lamprey_ecc/setup.tcl
set grid_in [expr {[info exists ::env(TOP_PDN_IN)] ? $::env(TOP_PDN_IN) : "$build/floorplan.odb"}]
set grid_out [expr {[info exists ::env(TOP_PDN_OUT)] ? $::env(TOP_PDN_OUT) : "$build/pdn.odb"}]
set bump_file [expr {[info exists ::env(TOP_BUMPS)] ? $::env(TOP_BUMPS) : "flow/lamprey_ecc/bumps.toml"}]
read_db $grid_in
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Set the mesh and bump sizes
# M8 and M9 carry only power. Each net has a 2 um strap every 8 um on both
# layers, the widest strap that the deck allows, and the two nets alternate
# 4 um apart, so that a 16 um pad covers two straps of its own net on each
# layer. The bump pitch is a multiple of half the mesh period.
set mesh_width 2.0
set mesh_period 8.0
set bump_pitch 36.0
set pad_size 16.0

# Lay out the bumps over the core
# The array is centered on the core, with as many rows and columns as fit
# with every pad inside it. The nets alternate along both axes, so both
# nets have bumps near every edge. Each bump feeds the grid where its pad
# covers a crossing of its own net's M9 and M8 straps. The straps of the two
# nets are mirror images about every bump row and column.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set columns [expr {int(floor(($core_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($core_height - $pad_size) / $bump_pitch)) + 1}]
set x0 [expr {[um [$core xMin]] + ($core_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {[um [$core yMin]] + ($core_height - ($rows - 1) * $bump_pitch) / 2}]

# Find the strap centers of a net under a pad, along one axis
proc straps_under {center first net} {
  global mesh_period mesh_width pad_size
  set phase [expr {$first + ($net eq "VDD" ? 0.25 : 0.75) * $mesh_period}]
  set reach [expr {($pad_size - $mesh_width) / 2}]
  set k [expr {int(ceil(($center - $reach - $phase) / $mesh_period - 1e-9))}]
  set found {}
  for {set strap [expr {$phase + $k * $mesh_period}]} {$strap <= $center + $reach + 1e-9} \
    {set strap [expr {$strap + $mesh_period}]} {
    lappend found [format %.3f $strap]
  }
  return $found
}

set planned [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set points {}
    foreach strap_x [straps_under $x $x0 $net] {
      foreach strap_y [straps_under $y $y0 $net] {
        lappend points [list M9 $strap_x $strap_y]
      }
    }
    dict lappend planned $net $points
  }
}
puts "pdn: core [format {%.3f x %.3f} $core_width $core_height] um, $rows rows and $columns columns of bumps\
  at $bump_pitch um"

# Write the bump file on request
# The sign-off configuration includes this file, so its feed points are the
# ones that the grid below is built through.
if {[info exists ::env(TOP_BUMPS_WRITE)] && $::env(TOP_BUMPS_WRITE)} {
  set channel [open $bump_file w]
  puts $channel "# Top bumps"
  puts $channel "# Written by flow/lamprey_ecc/pdn.tcl with TOP_BUMPS_WRITE=1 from the core of the top"
  puts $channel "# floorplan. Each line is one bump, with the points where its pad covers"
  puts $channel "# the crossings of its own net's M9 and M8 straps."
  puts $channel [format "# Core %.3f x %.3f um, %d rows and %d columns at %.1f um" $core_width $core_height \
    $rows $columns $bump_pitch]
  puts $channel "\[power\]"
  foreach net {VDD VSS} {
    puts $channel "sources.$net = \["
    foreach points [dict get $planned $net] {
      puts $channel "  [join [lmap point $points {format {["M9", %s, %s]} {*}[lrange $point 1 2]}] {, }],"
    }
    puts $channel "\]"
  }
  close $channel
  puts "pdn: wrote $bump_file"
}

# Read the bump file
# Every line must be a comment, a table or list delimiter, or one bump, so
# that nothing in it goes unread.
set bumps [dict create VDD {} VSS {}]
set net ""
set channel [open $bump_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "\[power\]"} {
    continue
  }
  if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net]} {
    continue
  }
  if {$line eq "\]" && $net ne ""} {
    set net ""
    continue
  }
  set pattern {^(\["M9", (-?[0-9.]+), (-?[0-9.]+)\](, |,$))+$}
  if {$net eq "" || ![regexp $pattern $line]} {
    close $channel
    error "pdn: $bump_file line $number is not a bump: $line"
  }
  set points {}
  foreach {-> x y} [regexp -all -inline {\["M9", (-?[0-9.]+), (-?[0-9.]+)\]} $line] {
    lappend points [list M9 [format %.3f $x] [format %.3f $y]]
  }
  dict lappend bumps $net $points
}
close $channel

# Require the file to hold the bumps of this core
foreach net {VDD VSS} {
  set read [lsort [dict get $bumps $net]]
  set wanted [lsort [dict get $planned $net]]
  if {$read ne $wanted} {
    set missing 0
    foreach bump $wanted {
      if {$bump ni $read} {
        incr missing
      }
    }
    error "pdn: $bump_file does not match this core: $missing of its [llength $wanted] $net bumps are missing\
      and the file has [llength $read]. Write it again with TOP_BUMPS_WRITE=1."
  }
}
puts "pdn: $bump_file holds the [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps\
  of this core"

# Line the mesh up with the bumps
# The first VDD feed point of the file fixes where the VDD straps run on
# both layers, and the VSS straps lie half a period away. Offsets count
# from the core's corner to the first strap's center, whichever net that
# strap belongs to.
proc mesh_start {vdd_strap corner} {
  global mesh_period mesh_width
  set vdd [expr {fmod($vdd_strap - $corner, $mesh_period)}]
  set vss [expr {fmod($vdd + 0.5 * $mesh_period, $mesh_period)}]
  set offset [expr {min($vdd, $vss)}]
  if {$offset < $mesh_width / 2} {
    set offset [expr {max($vdd, $vss)}]
  }
  return [list $offset [expr {$offset == $vdd ? "POWER" : "GROUND"}]]
}
lassign [lindex [dict get $bumps VDD] 0 0] layer first_x first_y
lassign [mesh_start $first_x [um [$core xMin]]] m9_offset m9_first
lassign [mesh_start $first_y [um [$core yMin]]] m8_offset m8_first

# Draw the rails and core straps
# M5 stops at the partitions, whose own M5 carries their supply pins, so
# M6 crosses them and M7 to M9 run over the whole block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {5.4 - 0.544}] -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_period / 2 - $mesh_width}] \
  -pitch $mesh_period -offset $m8_offset -starts_with $m8_first
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_period / 2 - $mesh_width}] \
  -pitch $mesh_period -offset $m9_offset -starts_with $m9_first

# Connect the core layers
# The cut pitches keep pdngen's via arrays inside the deck's V6 and V8
# spacing rules, which the flow's own checks don't see. At 0.078 um, the
# closest that the V6 spacing allows, an M6 to M7 crossing holds 28 cuts,
# because these vias carry each partition's current up into M7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins from the core's M5
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# Reach the partitions' M5 supply pins from the core's M6
# pdngen trims the core's M5 straps at the last rail of each strip, over
# 1 um from the partitions' signal pins on M3 and M5 along their north and
# south edges. Straps that ran up to a partition ended 0.1 um from the pins
# and left shorts in the detailed route (top-route-6). The halo is one row
# shallower than the rows' cut around the partitions, so that the last
# rail keeps its via. As deep as the cut, it left the south strip's top VDD
# rail without vias and 102 mV low (top-signoff-3).
define_pdn_grid -name partition -macro -cells lamprey_channel -voltage_domains CORE -halo {0 0.81 0 0.81}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# Require every supply pin on a connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file rootname $grid_out]_$net.rpt
}

# Require every rail within two strap pitches of a via to M5
# A rail that pdngen leaves without vias is fed only along its own thin
# metal, from wherever its next via stands.
foreach net {VDD VSS} {
  set rails {}
  set feeds [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend feeds $y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list $y [$box xMin] [$box xMax]]
      }
    }
  }
  set limit [expr {2 * $strap_pitch}]
  set worst 0.0
  set unfed {}
  foreach rail $rails {
    lassign $rail y x0 x1
    set xs {}
    if {[dict exists $feeds $y]} {
      foreach x [dict get $feeds $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    if {$xs eq ""} {
      set reach [um [expr {$x1 - $x0}]]
    } else {
      set xs [lsort -integer $xs]
      set reach [um [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]]
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set reach [expr {max($reach, [um [expr {$right - $left}]] / 2)}]
      }
    }
    set worst [expr {max($worst, $reach)}]
    if {$reach > $limit} {
      lappend unfed [format "y %.3f um from x %.3f to %.3f um (%.1f um)" [um $y] [um $x0] [um $x1] $reach]
    }
  }
  if {[llength $unfed] > 0} {
    error "pdn: [llength $unfed] $net rails have points over $limit um from a via to M5: [join [lrange $unfed 0 4] {, }]"
  }
  puts [format "pdn: every %s rail lies within %.1f um of a via to M5 (%d rails, worst %.3f um)" $net $limit \
    [llength $rails] $worst]
}

# Require every feed point on an M9 strap of its own net
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  foreach points [dict get $bumps $net] {
    foreach point $points {
      lassign $point layer x y
      set on 0
      foreach strap $straps {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        if {$x > $strap_x0 && $x < $strap_x1 && $y > $strap_y0 && $y < $strap_y1} {
          set on 1
          break
        }
      }
      if {!$on} {
        error "pdn: the $net feed point ($x, $y) lies on no M9 strap of $net"
      }
    }
  }
}
puts "pdn: every feed point lies on an M9 strap of its net"

write_db $grid_out
