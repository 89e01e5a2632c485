# deliberate test bug: cuts scan chain 5 in its middle, where one flop loses its scan input
read_db build/mcs_top/6_final.odb
set block [ord::get_db_block]

set handle [open build/mcs_top/mcs_top.chains]
set flops {}
foreach line [split [read $handle] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "5" && [lindex $fields 3] eq "flop"} {
    lappend flops [lindex $fields 2]
  }
}
close $handle

foreach name [lrange $flops [expr {[llength $flops] / 2}] end] {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_verilog build/mcs_top/6_final.v
