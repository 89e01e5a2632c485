# deliberate test bug: takes every lockup latch out of the east turn of scan chain 3
#
# Besides the turn latch (scan_lockup_3), a lockup placed for clock skew can sit on a link
# within the turn's reach of the chain's easternmost flop; the check counts either as the
# turn. Every latch of chain 3 on a link that reaches within 20 um of that flop is
# bypassed, so the chain turns without a latch.
read_db build/mcs_top/6_final.odb
set block [ord::get_db_block]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]

set elements {}
set handle [open build/mcs_top/mcs_top.chains]
foreach line [split [read $handle] "\n"] {
  # Names keep their escaped brackets, as in the database, so the line is split on blanks
  # rather than read as a Tcl list.
  set fields [regexp -all -inline {\S+} $line]
  if {[string match "#*" $line] || [llength $fields] < 4} {
    continue
  }
  lassign $fields chain position name kind
  if {$chain == 3} {
    lappend elements [list $position $name $kind]
  }
}
close $handle
set elements [lsort -integer -index 0 $elements]
if {[llength $elements] == 0} {
  error "chain 3 is not in build/mcs_top/mcs_top.chains"
}

proc centre_x {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name of the chain-order file is not in the database"
  }
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set east_x -1
foreach element $elements {
  if {[lindex $element 2] ne "lockup"} {
    set east_x [expr {max($east_x, [centre_x [lindex $element 1]])}]
  }
}

set removed {}
for {set i 1} {$i < [llength $elements] - 1} {incr i} {
  lassign [lindex $elements $i] position name kind
  if {$kind ne "lockup"} {
    continue
  }
  set before [centre_x [lindex $elements [expr {$i - 1}] 1]]
  set after [centre_x [lindex $elements [expr {$i + 1}] 1]]
  if {max($before, $after) < $east_x - $reach} {
    continue
  }
  set latch [$block findInst $name]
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
  lappend removed $name
}
if {[llength $removed] == 0} {
  error "no lockup latch at the east turn of chain 3 to take out"
}
puts "bypassed [llength $removed] lockup latches at chain 3's east turn: [join $removed {, }]"
write_db build/mcs_top/6_final.odb
