# deliberate test bug: takes the lockup latch out of the east turn of scan chain 3
read_db build/mcs_top/6_final.odb
set block [ord::get_db_block]

set latch [$block findInst scan_lockup_3]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $output
write_db build/mcs_top/6_final.odb
