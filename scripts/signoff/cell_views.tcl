# Cell views for one corner

# Read the kit's views of every Vt and the SRAMs' typical views, into the
# named analysis corner where a session defines several. The clock gate's
# falling arc is made unconditional in a copy of each sequential view, as
# sign-off does, because the kit's condition leaves the gated registers
# untimed where ENA or SE is held at 1.
proc read_cell_views {corner copies {analysis_corner ""}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set into [expr {$analysis_corner eq "" ? {} : [list -corner $analysis_corner]}]
  file mkdir $copies
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} release {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz} {
      read_liberty {*}$into $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
    set view $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "$view has no conditional clock gate arc to mend"
    }
    set copy $copies/[file tail $view].[pid]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty {*}$into $copy
    file delete $copy
  }
  foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_64x256} {
    read_liberty {*}$into $platform/lib/NLDM/$sram.lib
  }
}
