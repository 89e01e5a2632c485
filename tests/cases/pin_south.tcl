# deliberate test bug: moves the enq_valid[0] pin from the north edge to the south edge of the final database
read_db build/mcs_top/6_final.odb
set block [ord::get_db_block]
set port [$block findBTerm {enq_valid[0]}]
set die [$block getDieArea]
set bpin [lindex [$port getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $port]
odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED
write_db build/mcs_top/6_final.odb
