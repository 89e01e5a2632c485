# Pin table of mcs_top, sourced at the end of the floorplan or run alone on a floorplan database
if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] config.tcl]
  read_db $::env(INPUT_ODB)
  set source_odb [file tail $::env(INPUT_ODB)]
} else {
  set source_odb 2_floorplan.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Supply pins are the power grid's and stay out of the table.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin [$bterm getName] has [llength $bpins] shapes, expected one"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    error "pin [$bterm getName] is not placed"
  }
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } else {
    error "pin [$bterm getName] is not on the die edge"
  }
  set edge_rank [lsearch {north south west east} $edge]
  lappend rows [list $edge_rank $along [$bterm getName] [string tolower [$bterm getIoType]] $edge \
    [$layer getName] $x $y]
}

# Pins are listed edge by edge (lsort keeps the order of equal keys), west to east on the
# north and south edges and south to north on the west edge.
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set table_file $reports/$design.pins.txt
set handle [open $table_file w]
puts $handle "# mcs_top pin order, written by flow/pin_order.tcl from $source_odb"
puts $handle [format "# die %.3f x %.3f um, positions are pin centres in um" \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $handle [format "%-16s %-9s %-6s %-5s %10s %10s" pin direction edge layer x y]
foreach row $rows {
  lassign $row rank along name direction edge layer x y
  puts $handle [format "%-16s %-9s %-6s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
}
close $handle
puts "pin order: [llength $rows] pins in $table_file"
