# Functional-mode scan link exceptions

# Walk back from a scan input through buffers and inverters to the cell
# that launches its data, one of the registers given. Returns that cell's
# name, or "port" for a chain head fed from a port.
proc scan_link_source {pin registers} {
  for {set step 0} {$step < 16} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      return port
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set name [get_full_name $cell]
    if {[llength $inputs] != 1 || [dict exists $registers $name]} {
      return $name
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

# Free the scan inputs whose chain link starts at a flop of the same clock,
# or, at the head of a chain, at a scan input port timed to that clock. A
# link between clock domains keeps a bound, so that every crossing has one.
# The exceptions name only their endpoints, because one that starts at a
# clock slows every timing update along that clock's paths.
proc free_scan_links {clocks port_clock} {
  set every [dict create]
  foreach cell [all_registers] {
    dict set every [get_full_name $cell] 1
  }
  foreach clock $clocks {
    set registers [all_registers -clock $clock]
    set own [dict create port [expr {$clock eq $port_clock}]]
    foreach cell $registers {
      dict set own [get_full_name $cell] 1
    }
    set freed {}
    set crossed {}
    foreach pin [get_pins -quiet -of_objects $registers -filter "name == SI"] {
      set source [scan_link_source $pin $every]
      if {[dict exists $own $source] && [dict get $own $source]} {
        lappend freed $pin
      } elseif {$source ne ""} {
        lappend crossed $pin
      }
    }

    if {[llength $crossed]} {
      # Bound each link from another domain by one period of its capturing
      # clock instead of the clocks' edge relation. It carries nothing with
      # scan_en held at 0, and the crossing keeps a bound. Its hold check
      # stays, as shift needs it.
      set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -to $crossed
    }
    if {![llength $freed]} {
      continue
    }
    if {[info exists ::flow_scan_link_hold] && $::flow_scan_link_hold} {
      # Place-and-route only: the links keep their hold check, so that hold
      # repair also covers the shift paths along each chain, since the
      # flow loads one mode at a time and cannot read the shift constraints
      # beside these
      set_false_path -setup -to $freed
    } else {
      # The link carries nothing with scan_en held at 0 in this mode
      set_false_path -to $freed
    }
  }
}

# Bound the top's links into the partitions' chains
proc bound_partition_scan_links {pins} {
  # Bound each by one ck_half period. A partition's timing view checks them
  # at its scan inputs, against either clock. They carry nothing with
  # scan_en held at 0, and keep their hold check, as shift needs it.
  # Where the partition is read as a netlist, as in flat timing, its scan
  # inputs are hierarchical pins and no endpoint, and the bound then holds
  # for the paths through them.
  set period [get_property [get_clocks ck_half] period]
  set leaf {}
  set hierarchical {}
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      lappend hierarchical $pin
    } else {
      lappend leaf $pin
    }
  }
  if {[llength $leaf]} {
    set_max_delay -ignore_clock_latency $period -to $leaf
  }
  if {[llength $hierarchical]} {
    set_max_delay -ignore_clock_latency $period -through $hierarchical
  }
}
