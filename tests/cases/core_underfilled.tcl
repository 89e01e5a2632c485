# deliberate test bug: removes the match unit's cells from the floorplan database, which leaves the core underfilled
read_db build/mcs_top/2_floorplan.odb
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_match.* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells"
write_db build/mcs_top/2_floorplan.odb
