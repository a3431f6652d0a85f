# Clock slew at TT against the span of each clock driver's loads
#
# Reads a routed layout (ODB) with its extraction (SPEF) and the constraints
# (SDC) in the functional mode, and prints for every clock net the worst slew
# at its loads, the driver, the load count and the loads' width and height in
# um. Written to derive the span limits of flow/clock_tree.tcl.
#   ODB=... SPEF=... SDC=... openroad -exit scripts/clock_spans.tcl

set L $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach f [glob $L/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz $L/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] { read_liberty $f }
}
foreach m {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty $L/$m.lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::env(SF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set n 0; set xs {}; set ys {}; set worst 0; set drv ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set drv "[[$it getInst] getName] [[[$it getInst] getMaster] getName]"; continue }
    incr n
    set b [$it getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin]
    set pin [get_pins -quiet "[[$it getInst] getName]/[[$it getMTerm] getName]"]
    if {$pin ne ""} { set s [get_property $pin slew_max_rise]; if {$s eq ""} {set s 0}; set sf [get_property $pin slew_max_fall]; if {$sf ne "" && $sf > $s} {set s $sf}; if {$s > $worst} {set worst $s} }
  }
  if {$n == 0} continue
  set w [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs])/1000.0}]
  set h [expr {([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  lappend rows [list $worst [$net getName] $drv $n $w $h]
}
foreach r [lsort -real -decreasing -index 0 $rows] { puts "ROW $r" }


exit
