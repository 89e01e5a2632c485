# deliberate test bug: swaps every LVT and RVT cell that has an SLVT twin in the final database
read_db build/mcs_top/6_final.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t)_[LR]$} $name -> base]} {
    set twin [$db findMaster ${base}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
write_db build/mcs_top/6_final.odb
