# Placement picture with the units coloured, run in an offscreen GUI session
set input $::env(INPUT_ODB)
set image $::env(IMAGE)
set run [file tail [file dirname [file normalize $input]]]
if {[info exists ::env(IMAGE_RUN)]} {
  set run $::env(IMAGE_RUN)
}
set width 1800
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
read_db $input

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Margins below the die hold the legend and the caption.
set margin [expr {$die_width * 0.01}]
set microns_per_pixel [expr {($die_width + 2 * $margin) / $width}]
set text_size [expr {int($width / 80)}]
set line [expr {1.5 * $text_size * $microns_per_pixel}]
set area [list -$margin [expr {-5.7 * $line}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# units by highlight group
# The GUI's eight highlight groups have fixed colours, so the small units get the bright
# ones. The legend below repeats each group's colour.
set units {
  u_enqueue* 0 #00ff00 u_enqueue
  g_bank* 6 #800080 {g_bank[0..7].u_bank}
  u_match* 2 #00ffff {u_match, slices and core}
  u_output* 4 #ff0000 u_output
  u_config* 5 #008000 u_config
  u_mbist* 7 #0000ff u_mbist
  u_tap* 3 #ff00ff u_tap
}
set clock_group 1
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match ICG* [$master getName]] || [regexp {^clk(buf|load|inv)} $name]} {
    gui::highlight_inst $name $clock_group
    dict incr counts clock
    continue
  }
  foreach {pattern group color label} $units {
    if {[string match $pattern $name]} {
      gui::highlight_inst $name $group
      dict incr counts $label
      break
    }
  }
}

# legend, wrapped at the die width
set entries {}
foreach {pattern group color label} $units {
  lappend entries $color $label
}
lappend entries #ffff00 "clock gates and buffers" #a0a0a0 "added by the flow"
set character [expr {0.72 * $text_size * $microns_per_pixel}]
set x 0
set y [expr {-$line}]
foreach {color label} $entries {
  set advance [expr {([string length $label] + 3) * $character}]
  if {$x + $advance > $die_width} {
    set x 0
    set y [expr {$y - $line}]
  }
  add_label -position [list $x $y] -anchor "left center" -color $color -size $text_size $label
  set x [expr {$x + $advance}]
}

set regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend regions [list [$box xMin] [$region getName]]
}
set names {}
foreach entry [lsort -integer -index 0 $regions] {
  lappend names [lindex $entry 1]
}
set y [expr {$y - $line}]
add_label -position [list 0 $y] -anchor "left center" -color #a0a0a0 -size $text_size \
  "regions (grey): [join $names {, }]"
set y [expr {$y - $line}]
add_label -position [list 0 $y] -anchor "left center" -color #ffffff -size $text_size \
  "mcs_top $run, [file tail $input]: placement, [format "%.3f x %.3f um" $die_width $die_height]"

foreach {pattern group color label} $units {
  if {![dict exists $counts $label]} {
    error "no cells match $pattern"
  }
}
foreach {label count} $counts {
  puts "$label: $count cells"
}
save_image -area $area -width $width $image

# optional close-up, with the same colours
if {![info exists ::env(IMAGE_ZOOM)]} {
  exit
}
lassign $::env(IMAGE_ZOOM) x0 y0 x1 y1
set zoom_width [expr {$width / 2}]
set microns_per_pixel [expr {double($x1 - $x0) / $zoom_width}]
set text_size [expr {int($zoom_width / 50)}]
set line [expr {1.5 * $text_size * $microns_per_pixel}]
gui::clear_labels
add_label -position [list [expr {$x0 + $line / 3}] [expr {$y0 - 1.5 * $line}]] -anchor "left center" -color #ffffff \
  -size $text_size "mcs_top $run, [file tail $input]: x $x0 to $x1 um, y $y0 to $y1 um"
save_image -area [list $x0 [expr {$y0 - 2.5 * $line}] $x1 $y1] -width $zoom_width \
  [file rootname $image]_zoom.png
