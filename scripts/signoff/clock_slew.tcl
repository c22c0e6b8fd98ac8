# Clock tree slew session

# Print progress as it comes, also into a pipe
fconfigure stdout -buffering line

proc stop {message} {
  puts "FAIL clock_slew: $message"
  exit 1
}

foreach name {LEVEL MODE CORNER NETLIST SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set label "$level $::env(MODE) $::env(CORNER)"
foreach path [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $path]} {
    stop "$label: no $path"
  }
}
file mkdir $::env(OUT)
sta::set_thread_count [expr {[info exists ::env(OWN_THREADS)] ? $::env(OWN_THREADS) : 2}]

if {[catch {

# Read the corner's cell views and, at the top, the partition's
source scripts/signoff/cell_views.tcl
read_cell_views $::env(CORNER) [file join [file dirname $::env(OUT)] liberty]
if {$level eq "lamprey_ecc"} {
  if {![info exists ::env(CHANNEL_LIB)] || ![file isfile $::env(CHANNEL_LIB)]} {
    stop "$label: CHANNEL_LIB names no partition view"
  }
  read_liberty $::env(CHANNEL_LIB)
}
read_verilog $::env(NETLIST)
link_design -no_black_boxes $level
read_spef $::env(SPEF)

# Record every clock-path slew limit as the SDC sets it
set limits [dict create]
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  global limits
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lassign $words value objects
    foreach clock $objects {
      set name [sta::get_name $clock]
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  return [::sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
source $::env(SDC)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "clock_slew: planting $::env(CASE)"
  source $::env(CASE)
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {![dict size $limits]} {
  stop "$label: $::env(SDC) sets no clock-path slew limit, yet the session was started for one"
}

# Read the slew at every pin of each limited clock's network
set report [open $::env(OUT)/slews.tsv w]
set worst [dict create]
set counts [dict create]
set over [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [sta::get_name $clock]
    if {![dict exists $limits $name]} {
      continue
    }
    dict incr counts $name
    puts $report [format "%s\t%s\t%.1f" $name [get_full_name $pin] $slew]
    if {$slew > [dict get $limits $name]} {
      dict incr over $name
    }
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
  }
}
close $report

# Judge each limited clock
set failures 0
dict for {name limit} $limits {
  if {![dict exists $counts $name]} {
    puts "FAIL $label $name: the clock reaches no pin"
    incr failures
    continue
  }
  lassign [dict get $worst $name] slew pin
  set missed [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
  set verdict [expr {$missed ? "FAIL" : "PASS"}]
  incr failures [expr {$missed > 0}]
  puts [format "%s %s %s: worst %.1f ps at %s, limit %.1f ps, %d of %d clock pins over" \
    $verdict $label $name $slew $pin $limit $missed [dict get $counts $name]]
}
if {$failures} {
  stop "$label: $failures clocks over their slew limit"
}

} message]} {
  stop "$label: [string trim $message]"
}
puts "PASS clock_slew $label"
exit 0
