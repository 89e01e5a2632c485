# deliberate test bug: feeds the clock pin of one scan flop through twenty delay cells in the final database
read_db build/mcs_top/6_final.odb
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set flop NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL" || $delay_cell eq "NULL"} {
  error "no scan flop with a clock, or no HB4xp67_ASAP7_75t_L"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set i 0} {$i < 20} {incr i} {
  set cell [odb::dbInst_create $block $delay_cell clock_detour_$i]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_detour_net_$i]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "detoured the clock of [$flop getName]"
write_db build/mcs_top/6_final.odb
