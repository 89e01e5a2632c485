# Routed layout, its clock nets alone, or global-route congestion, run in an offscreen GUI
# session (IMAGE_VIEW routing, clock or congestion)
set input $::env(INPUT_ODB)
set image $::env(IMAGE)
set view $::env(IMAGE_VIEW)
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

# The heat map's scale is drawn in the top right corner, so that view gets room on the east.
set margin [expr {$die_width * 0.01}]
set east $margin
if {$view eq "congestion"} {
  set east [expr {$die_width * 0.1}]
}
set microns_per_pixel [expr {($die_width + $margin + $east) / $width}]
set text_size [expr {int($width / 80)}]
set line [expr {1.5 * $text_size * $microns_per_pixel}]
set character [expr {0.72 * $text_size * $microns_per_pixel}]
set area [list -$margin [expr {-3.7 * $line}] [expr {$die_width + $east}] [expr {$die_height + $margin}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true

# Selected macros are outlined above the wires and the heat map.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    select -type Inst -name [$inst getName]
  }
}

set caption "mcs_top $run, [file tail $input]"
set entries {}
switch $view {
  routing -
  clock {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      error "[file tail $input] has no routed wires"
    }
    if {$view eq "routing"} {
      gui::set_display_controls "Nets/Signal" visible true
    }
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    set colors {M1 #808080 M2 #4060ff M3 #00c000 M4 #ff3030 M5 #e0e000 M6 #00e0e0 M7 #ff60ff}
    foreach {layer color} $colors {
      gui::set_display_controls "Layers/$layer" visible true
      gui::set_display_controls "Layers/$layer" color $color
      lappend entries $color $layer
    }
    lappend entries #ffff80 "macros (outlined)"
    if {$view eq "routing"} {
      append caption ": signal and clock routing by layer, power grid and fill hidden"
    } else {
      append caption ": clock routing by layer, signal nets, power grid and fill hidden"
    }
  }
  congestion {
    if {[$block getGCellGrid] eq "NULL"} {
      error "[file tail $input] has no global-route grid"
    }
    set direction All
    if {[info exists ::env(IMAGE_DIRECTION)]} {
      set direction $::env(IMAGE_DIRECTION)
    }
    gui::set_heatmap Routing Direction $direction
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    lappend entries #ffff80 "macros (outlined)" #ffffff "usage scale in the top right corner"
    set layers [dict get {All "larger of the two directions" Horizontal "horizontal layers" \
      Vertical "vertical layers"} $direction]
    append caption ": global-route usage over capacity per GCell, $layers"
  }
  default {
    error "IMAGE_VIEW must be routing, clock or congestion, not $view"
  }
}

set x 0
set y [expr {-$line}]
foreach {color label} $entries {
  add_label -position [list $x $y] -anchor "left center" -color $color -size $text_size $label
  set x [expr {$x + ([string length $label] + 3) * $character}]
}
set y [expr {$y - $line}]
add_label -position [list 0 $y] -anchor "left center" -color #ffffff -size $text_size $caption

save_image -area $area -width $width $image

# optional close-up with the cells, for the routing view
if {$view ne "routing" || ![info exists ::env(IMAGE_ZOOM)]} {
  exit
}
lassign $::env(IMAGE_ZOOM) x0 y0 x1 y1
set zoom_width [expr {$width / 2}]
set microns_per_pixel [expr {double($x1 - $x0) / $zoom_width}]
set text_size [expr {int($zoom_width / 50)}]
set line [expr {1.5 * $text_size * $microns_per_pixel}]
gui::set_display_controls "Instances/StdCells/*" visible true
gui::clear_labels
add_label -position [list [expr {$x0 + $line / 3}] [expr {$y0 - 1.5 * $line}]] -anchor "left center" -color #ffffff \
  -size $text_size "mcs_top $run, [file tail $input]: x $x0 to $x1 um, y $y0 to $y1 um"
save_image -area [list $x0 [expr {$y0 - 2.5 * $line}] $x1 $y1] -width $zoom_width \
  [file rootname $image]_zoom.png
