# Flat timing session

# Print progress as it comes, also into a pipe
fconfigure stdout -buffering line

# Stop with a message and a failing status on any error below
proc stop {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file isfile $path]} {
    stop "$name names no file ($path)"
  }
  return $path
}

set mode [need MODE]
set corner [need CORNER]
set out [need OUT]
set top_netlist [need_file TOP_NETLIST]
set channel_netlist [need_file CHANNEL_NETLIST]
set top_spef [need_file TOP_SPEF]
set channel_spef [need_file CHANNEL_SPEF]
set top_sdc constraints/lamprey_ecc.$mode.sdc
set channel_sdc constraints/lamprey_channel.$mode.sdc
foreach path [list $top_sdc $channel_sdc] {
  if {![file isfile $path]} {
    stop "no $path"
  }
}
if {$corner ni {SS FF}} {
  stop "CORNER is $corner, not SS or FF"
}
file mkdir $out
file delete -force $out/summary.txt $out/arrivals.tsv $out/crossings.tsv
sta::set_thread_count [expr {[info exists ::env(OWN_THREADS)] ? $::env(OWN_THREADS) : 2}]
puts "flat_timing: mode $mode, corner $corner, into $out"

if {[catch {

# Read the corner's cell views
source scripts/signoff/cell_views.tcl
read_cell_views $corner [file join [file dirname $out] liberty]

# Link the top with the partition's netlist in every copy
read_verilog $channel_netlist
read_verilog $top_netlist
link_design -no_black_boxes lamprey_ecc
set copies {}
foreach inst [get_cells u_channel*] {
  if {[get_property $inst ref_name] eq "lamprey_channel"} {
    lappend copies [get_full_name $inst]
  }
}
if {[lsort $copies] ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
  stop "the top holds partition copies {$copies}, not u_channel0 to u_channel3"
}
foreach copy $copies {
  if {![llength [get_cells -quiet $copy/*]]} {
    stop "$copy holds no cell, so the partition's netlist was not linked into it"
  }
}
puts "flat_timing: linked lamprey_ecc with [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics, a partition's once for every copy
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  if {$divider ne "/"} {
    stop "$path divides names with '$divider'; only '/' is read here"
  }
  read_spef {*}$args $path
}
read_parasitics $top_spef
foreach copy $copies {
  read_parasitics $channel_spef -path $copy
}

# Count the drivers of loaded nets that have no parasitics. Tree builders
# leave dummy loads whose outputs drive nothing, and those are left out.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "can't read the parasitic annotation report"
}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  } else {
    incr dangling
  }
}
puts "flat_timing: parasitics read, $unannotated loaded nets without them, $dangling drivers of no load left out"

# Read the top's constraints with the clocks propagated through the tree
set ::clock_tree_built 1
source $top_sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Apply the partition's own timing exceptions to every copy. Each pattern
# is taken inside the copy and must match something there.
set exceptions {}
set command ""
foreach line [split [exec cat $channel_sdc] "\n"] {
  append command [string trimright $line "\\"] " "
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {[regexp {^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay|set_disable_timing)\M} $command]} {
    # A false path from or to a partition port runs through the copy's pin
    # in the flat top. Any other use of a port can't be carried over.
    set ports [regexp -all {get_ports} $command]
    if {$ports && (![regexp {^\s*set_false_path\M} $command]
                   || [regsub -all {\-(from|to) \[get_ports } $command {-through [get_ports } command] != $ports)} {
      stop "the partition exception '[string trim $command]' names a port, which the flat top does not have"
    }
    lappend exceptions [string trim $command]
  }
  set command ""
}
foreach query {get_cells get_pins get_nets get_ports} {
  rename ::$query ::unscoped_$query
}
foreach copy $copies {
  # Take each pattern inside the copy. A filter or object list passes as
  # it is, and a hierarchical search of every pin becomes a search of the
  # copy's cells, since the partition's netlist is flat.
  foreach query {get_cells get_pins get_nets} {
    proc ::$query {args} [string map [list QUERY $query COPY $copy] {
      set words {}
      set hierarchical 0
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          lappend words $word [lindex $args [incr index]]
        } elseif {$word eq "-hierarchical"} {
          set hierarchical 1
        } elseif {[string match -* $word]} {
          lappend words $word
        } else {
          set patterns {}
          foreach pattern $word {
            if {$hierarchical && ("QUERY" ne "get_pins" || $pattern ne "*")} {
              error "QUERY -hierarchical $pattern is not mapped into a partition copy"
            }
            lappend patterns [expr {$hierarchical ? "COPY/*/*" : "COPY/$pattern"}]
          }
          foreach pattern $patterns {
            if {![llength [::unscoped_QUERY -quiet $pattern]]} {
              error "QUERY $pattern matches nothing"
            }
          }
          lappend words $patterns
        }
      }
      set found [::unscoped_QUERY {*}$words]
      if {![llength $found]} {
        error "QUERY $args matches nothing in COPY"
      }
      return $found
    }]
  }

  # A partition port is the copy's pin of that name
  proc ::get_ports {args} [string map [list COPY $copy] {
    set pins {}
    foreach word $args {
      if {[string match -* $word]} {
        error "get_ports $word is not mapped into a partition copy"
      }
      foreach pattern $word {
        set found [::unscoped_get_pins -quiet COPY/$pattern]
        if {![llength $found]} {
          error "get_ports $pattern matches no pin of COPY"
        }
        lappend pins {*}$found
      }
    }
    return $pins
  }]
  foreach exception $exceptions {
    eval $exception
  }
}
foreach query {get_cells get_pins get_nets get_ports} {
  rename ::$query {}
  rename ::unscoped_$query ::$query
}
puts "flat_timing: [llength $exceptions] partition exceptions applied to each of [llength $copies] copies"

# Plant a test case's fault
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "flat_timing: planting $::env(CASE)"
  source $::env(CASE)
}

# Report setup and hold
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "unannotated_loaded_nets $unannotated"
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e10} {
    stop "no $check path is timed"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $summary [format "%s_wns_ps %.1f" $check $worst]
  puts $summary [format "%s_tns_ps %.1f" $check $total]
  puts [format "flat_timing: %s worst slack %.1f ps, total negative %.1f ps" $check $worst $total]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $out/$check.paths.txt
}
flush $summary

# Write every register's clock arrival and every crossing flop pair. The
# arrival is midway between early and late, as the SDC's port budgets take it.
if {$mode eq "func"} {
  set srams {fakeram_256x128 fakeram7_256x34 fakeram7_64x256}
  set latencies [::clock_arrival::latencies $srams]

  # Leave out the divider flops, which make the divided clocks at the root,
  # and the lockup latches, which pass only scan data
  set left_out [dict create]
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      foreach start [get_fanin -to $source -flat -startpoints_only] {
        if {![$start is_top_level_port]} {
          dict set left_out [get_full_name [$start instance]] divider
        }
      }
    }
  }
  set arrivals [open $out/arrivals.tsv w]
  set clock_of [dict create]
  set registers 0
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set name [get_full_name [$pin instance]]
      if {[string match lockup_* $name]} {
        dict set left_out $name lockup
      }
      if {[dict exists $left_out $name]} {
        continue
      }
      set arrival [sta::time_sta_ui [lindex $corners 1]]
      puts $arrivals [format "%s\t%s\t%.2f" $clock [get_full_name $pin] $arrival]
      dict set clock_of [get_full_name [$pin instance]] $clock $arrival
      incr registers
    }
  }
  close $arrivals
  set dividers [llength [lsearch -all [dict values $left_out] divider]]
  set lockups [llength [lsearch -all [dict values $left_out] lockup]]
  puts "flat_timing: $registers register clock arrivals written, without $dividers divider flops and $lockups lockup latches"

  set crossings [open $out/crossings.tsv w]
  set pairs 0
  set skipped 0
  foreach {launch capture} {ck_mem ck_half ck_half ck_mem ck_mem ck_qtr ck_qtr ck_mem} {
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                    -group_path_count 100000000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    set found 0
    set scan_ends 0
    foreach end [lsort -unique $ends] {
      # Skip scan inputs and the lockup latches, which pass only scan data,
      # none with scan_en held at 0
      set capture_flop [get_full_name [$end instance]]
      if {[get_property $end lib_pin_name] eq "SI" || [string match lockup_* $capture_flop]} {
        incr scan_ends
        continue
      }
      if {![dict exists $clock_of $capture_flop $capture]} {
        incr skipped
        continue
      }
      foreach start [get_fanin -to $end -flat -startpoints_only] {
        if {[$start is_top_level_port]} {
          continue
        }
        set launch_flop [get_full_name [$start instance]]
        if {![dict exists $clock_of $launch_flop $launch]} {
          continue
        }
        puts $crossings [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $launch $capture $launch_flop $capture_flop \
          [dict get $clock_of $launch_flop $launch] [dict get $clock_of $capture_flop $capture]]
        incr found
      }
    }
    puts "flat_timing: $launch to $capture, [llength [lsort -unique $ends]] endpoints, $scan_ends of them scan inputs or lockup latches, $found flop pairs"
    incr pairs $found
  }
  close $crossings
  puts "flat_timing: $pairs crossing flop pairs written, $skipped endpoints that are no register left out"
}

puts $summary "complete"
close $summary

} message]} {
  stop "[string trim $message]\n[join [lrange [split $::errorInfo \n] 0 6] \n]"
}
puts "flat_timing: session complete"
exit 0
