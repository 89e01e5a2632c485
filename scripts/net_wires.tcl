# Routed length of each signal and clock net of a database, by layer, with its via count.
# It traces where two routes differ and judges nothing.
# (openroad -no_init -exit; INPUT_ODB, OUTPUT, NET_TYPES: CLOCK, SIGNAL or both)
# Each line: net name, then pairs of layer and length in um, and "vias" with the count;
# a net without wires gives "unrouted".
source [file join [file dirname [info script]] check_common.tcl]

set input_odb [environment INPUT_ODB ""]
set output [environment OUTPUT ""]
set types [environment NET_TYPES "CLOCK SIGNAL"]
if {$input_odb eq "" || $output eq ""} {
  give_up net_wires "INPUT_ODB and OUTPUT are needed"
}
if {![file readable $input_odb]} {
  give_up net_wires "cannot read $input_odb"
}
read_db $input_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set handle [open $output w]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni $types} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $handle "[$net getName] unrouted"
    continue
  }
  set lengths [dict create]
  set vias 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
      } else {
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  set line [$net getName]
  foreach layer [lsort [dict keys $lengths]] {
    append line [format " %s %.3f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  puts $handle "$line vias $vias"
}
close $handle
if {$nets == 0} {
  give_up net_wires "no net of type $types in $input_odb"
}
puts "net_wires: $nets nets of $input_odb written to $output"
