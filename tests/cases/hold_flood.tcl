# deliberate test bug: adds unconnected buffers named like hold buffers to the final database, 10% of the cell area
read_db build/mcs_top/6_final.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set count [expr {int(0.1 * $area / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $i}]
}
puts "added $count buffers"
write_db build/mcs_top/6_final.odb
