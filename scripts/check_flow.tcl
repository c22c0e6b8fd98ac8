# Placed design check

set level $::env(LEVEL)
set database $::env(DATABASE)
set sdc_files $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# Read the slow views, the SRAMs' and any extra ones the level needs
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
puts "check_flow: $level, $database"

# Plant a test case's fault
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_flow: planting $::env(CASE)"
  source $::env(CASE)
}

# Print one check's verdict
set failures 0
proc judge {item findings} {
  global failures
  if {[llength $findings]} {
    incr failures
    puts "FAIL $item: [llength $findings]"
    foreach finding [lrange $findings 0 9] {
      puts "  $finding"
    }
  } else {
    puts "PASS $item"
  }
}

# Print the overall verdict and stop
proc finish {} {
  global failures level
  if {$failures} {
    puts "check_flow: $level FAILED $failures checks"
    exit 1
  }
  puts "check_flow: $level passed"
  exit 0
}

# Read the constraints, noting every query that matches nothing
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
set sdc_errors {}
foreach sdc $sdc_files {
  puts "check_flow: reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    lappend sdc_errors "$sdc: $message"
  }
}
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
judge "constraints read" $sdc_errors
judge "constraints that match nothing" $empty_queries

# Stop after the names for a second mode, whose endpoints signoff's early
# run judges. OpenSTA passes no edge through a clock gate whose SE is held
# at 1, so in shift mode it would call every gated register unconstrained.
if {[info exists ::env(NAMES_ONLY)]} {
  finish
}

# Find unconstrained endpoints and unclocked registers with OpenSTA's check
estimate_parasitics -placement
set unconstrained {}
set unclocked {}
foreach {list option} {unconstrained -unconstrained_endpoints unclocked -no_clock} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set $list [lmap line [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end] {string trim $line}]
}

# Keep the endpoints that no path constrains. check_setup also lists those
# bounded only by a set_max_delay. A scan port that signoff's configuration
# lists as inserted, and that no path reaches yet, waits for the stitched
# chains, and so does the data pin of a latch that it allows, since the
# lockup latches take a partition's scan_out, which is tied until the
# partition's chains are stitched.
set configuration [open signoff/$level.toml]
set text [read $configuration]
close $configuration
set inserted {}
foreach {match ports} [regexp -all -inline {ports\s*=\s*\[([^\]]*)\]} $text] {
  lappend inserted {*}[regexp -all -inline {[^", ]+} $ports]
}
foreach {match names} [regexp -all -inline {what\s*=\s*"latch"\s*\nnames\s*=\s*\[([^\]]*)\]} $text] {
  foreach name [regexp -all -inline {[^", ]+} $names] {
    lappend inserted $name/D
  }
}
set findings {}
set waiting {}
foreach endpoint $unconstrained {
  set object [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
  if {[llength [find_timing_paths -to $object -path_delay max]]} {
    continue
  }
  set scan_port 0
  foreach pattern $inserted {
    if {[string match $pattern $endpoint]} {
      set scan_port 1
    }
  }
  if {$scan_port && ![llength [find_timing_paths -to $object -path_delay max -unconstrained]]} {
    lappend waiting $endpoint
  } else {
    lappend findings $endpoint
  }
}
if {[llength $waiting]} {
  puts "NOTE [llength $waiting] inserted scan ports and lockup latches wait for the stitched chains, such as [lindex $waiting 0]"
}
judge "unconstrained endpoints" $findings
judge "unclocked registers" $unclocked

# Check that macros lie inside the die, on the grid, on track and apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_findings {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_findings "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_findings "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_findings "$name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_findings "$name overlaps [$other getName]"
    }
  }

  # Count signal pins whose center is off a track of the pin's layer
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set lines [$tracks getGridX]
    } else {
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set lines [$tracks getGridY]
    }
    if {($center - [lindex $lines 0]) % ([lindex $lines 1] - [lindex $lines 0])} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend macro_findings "$name has $off_track signal pins off their layers' tracks"
  }
}
judge "illegal macros" $macro_findings

# Check standard cell legality
sta::redirect_string_begin
set illegal [catch {check_placement -verbose}]
set placement_log [string trim [sta::redirect_string_end]]
judge "illegal standard cells" [expr {$illegal ? [split $placement_log \n] : {}}]

# Check that supply pins sit on supply nets of their own kind
set supply_findings {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_findings "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend supply_findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

# Check each supply net in one piece out to every macro. Rows reach the
# standard cells by construction, so a level without macros skips this
# slower check.
if {[llength $macros]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
      lappend supply_findings "[$net getName]: $message"
    }
  }
}
judge "unconnected supplies" $supply_findings

finish
