# deliberate test bug: turns the macro of bank 5 away from the centre in the placed database
read_db build/mcs_top/3_2_chains.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_bank*5*.u_sram.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
write_db build/mcs_top/3_2_chains.odb
