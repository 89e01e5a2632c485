# Picture of the placed layout, in an offscreen GUI session
source [file join [file dirname [info script]] config.tcl]
read_db $results/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.2 -area $area $reports/3_place.png
