# deliberate test bug: doubles the die height of the final database, so the outline is no longer 5:1
read_db build/mcs_top/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy]}]]
write_db build/mcs_top/6_final.odb
