# Top scan flop swap

source flow/lamprey_ecc/setup.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its SDFH or SDFL twin under the same name and in the
# same fence. Each SI is looped to its own QN until the chains are stitched,
# so the flop holds in shift and no net is left floating.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^DFF} $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }

  set group [$inst getGroup]
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped"
if {$swapped == 0} {
  error "scan_swap: the netlist has no flop to swap"
}

write_db $build/scan.odb
