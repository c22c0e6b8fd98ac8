# Shared stage setup for ASAP7

set platform $::env(FLOW_HOME)/platforms/asap7

# Keep the hold check of every scan chain link in the functional
# constraints (constraints/scan_links.tcl), so that each stage's hold
# repair covers the shift paths too
set ::flow_scan_link_hold 1
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# The kit's RVT fast views carry XOR and half-adder arcs that its slow views
# lack, which each corner's read reports once per arc
suppress_message STA 1111
set asap7_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend asap7_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Copy the sequential views with the clock gate's falling arc made
# unconditional. The kit puts a condition on it that, with ENA or SE held
# at 1, lets no rising edge through the timer, so the gated registers would
# go untimed in shift. Sign-off reads the views with the same change.
file mkdir build/liberty
proc gate_fixed_view {path} {
  set copy build/liberty/[file tail $path]
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

# Read slow and fast views of every Vt that synthesis may use, at the
# releases that the platform names. An ECO step loads only the corner that
# it repairs, given in FLOW_CORNERS.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
    read_liberty -corner $corner [gate_fixed_view $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
}

# Read the SDC, stopping at any pattern that matches nothing, then require
# a clean check_setup. The queries are wrapped only while the SDC is read,
# and each pattern of a list is tried alone so that one bad name among good
# ones still stops the stage.
proc read_constraints {sdc report} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set flags {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
          lappend flags $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $flags} {
        foreach pattern $patterns {
          if {![llength [::strict_QUERY {*}$flags -quiet $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::strict_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }

  # Keep only what has no timed path. OpenSTA lists an asynchronous input
  # and its first register as unconstrained even where a set_max_delay
  # bounds them, as sign-off does not.
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set findings {}
  set kind ""
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "Warning:*" $line]} {
      set kind $line
      if {![string match "*missing set_input_delay*" $kind] && ![string match "*unconstrained endpoint*" $kind]} {
        lappend findings $kind
      }
      continue
    }
    if {[string match "*missing set_input_delay*" $kind]} {
      set bounded [llength [find_timing_paths -from [get_ports $name]]]
    } elseif {[string match "*unconstrained endpoint*" $kind]} {
      set target [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
      set bounded [llength [find_timing_paths -to $target]]
    } else {
      set bounded 0
    }
    if {!$bounded} {
      lappend findings "  $name"
    }
  }
  if {[llength $findings]} {
    error "check_setup on $sdc:\n[join [lrange $findings 0 30] \n]"
  }
  puts "read_constraints: $sdc is clean"
}
