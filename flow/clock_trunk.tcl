# Clock trunk of mcs_top, sourced by cts.tcl before the tree builder
#
# The outline is 5:1 and clk enters at the west edge. The tree builder's own tree put its
# root at the centre of the sinks, 216 um from the pin, fed through one long port net, and
# split the register tree from the clock gates' tree right behind that net. Everything
# after the split was apart for launch and capture, and the builder evened the two trees
# with chains of up to nine delay buffers. At the tree stage of run 13 the sinks arrived
# from 603 to 715 ps at SS, and after routing (run 14) from 612 to 819 ps.
#
# The trunk here is built by hand:
#   - a root buffer beside the pin and repeaters along the middle of the core to its centre;
#   - from the centre, a binary tree along the length, with branch buffers at the centres
#     of the halves and the quarters, down to one tap buffer at the centre of each eighth.
# Every tap lies the same distance from the centre, so the trunk is balanced by its
# drawing. Each sink of clk moves to the tap of the eighth that it sits in, and the tree
# builder then builds a local tree below each tap (clock_tree.tcl, with -clk_nets).
# The trunk nets get a rule of double width and spacing.

set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_taps 8
# repeaters on the feed from the pin to the centre, at most this far apart
set trunk_feed_step 72.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set trunk_y [expr {($core_y0 + $core_y1) / 2}]
set trunk_nets {}
set trunk_buffers {}
set trunk_count 0

proc trunk_buffer {master x y input} {
  global block dbu trunk_nets trunk_buffers trunk_count
  set name "clktrunk_$trunk_count"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_trunk_$trunk_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set width [$master getWidth]
  $buffer setLocation [expr {int($x * $dbu) - $width / 2}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $net
  lappend trunk_buffers $buffer
  incr trunk_count
  return $net
}

# sinks of clk, taken off it before the trunk drives them
set trunk_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend trunk_sinks $iterm
  }
}
foreach iterm $trunk_sinks {
  $iterm disconnect
}

# feed: root beside the pin, then repeaters to the centre
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {double([$pin_box xMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set feed_x [expr {$core_x0 + 1.0}]
set net [trunk_buffer $trunk_master $feed_x $trunk_y $clock_net]
set feed_segments [expr {int(ceil(($centre_x - $feed_x) / $trunk_feed_step))}]
for {set index 1} {$index < $feed_segments} {incr index} {
  set x [expr {$feed_x + ($centre_x - $feed_x) * $index / $feed_segments}]
  set net [trunk_buffer $trunk_master $x $trunk_y $net]
}
set net [trunk_buffer $trunk_master $centre_x $trunk_y $net]

# binary tree along the length: level by level, each branch buffer at the centre of its span
set span [expr {$core_x1 - $core_x0}]
set level [list [list $net $core_x0 $core_x1]]
while {[llength $level] < $trunk_taps} {
  set next {}
  foreach entry $level {
    lassign $entry input x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    foreach part [list [list $x0 $middle] [list $middle $x1]] {
      lassign $part left right
      set master [expr {[llength $level] * 2 == $trunk_taps ? $tap_master : $trunk_master}]
      lappend next [list [trunk_buffer $master [expr {($left + $right) / 2}] $trunk_y $input] \
        $left $right]
    }
  }
  set level $next
}
set tap_nets {}
foreach entry $level {
  lappend tap_nets [lindex $entry 0]
}

# each sink to the tap of its eighth
set tap_loads [lrepeat $trunk_taps 0]
foreach iterm $trunk_sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set tap [expr {min($trunk_taps - 1, max(0, int(($x - $core_x0) / $span * $trunk_taps)))}]
  $iterm connect [lindex $tap_nets $tap]
  lset tap_loads $tap [expr {[lindex $tap_loads $tap] + 1}]
}
puts "clock trunk: [llength $trunk_buffers] buffers, feed of $feed_segments segments,\
  taps with $tap_loads sinks"

# double width and spacing on the trunk nets, the clk port net included
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $clock_net] [lrange $trunk_nets 0 end-$trunk_taps]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder needs every net that it builds in its list: the taps, and the nets
# behind the clock gates and the TAP's clock select below them and below tck.
set cts_nets [list {*}$tap_nets]
set queue [concat $tap_nets [list [[$block findBTerm tck] getNet]]]
for {set index 0} {$index < [llength $queue]} {incr index} {
  foreach iterm [[lindex $queue $index] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" &&
          [lsearch -exact $queue [$output getNet]] < 0} {
        lappend queue [$output getNet]
        lappend cts_nets [$output getNet]
      }
    }
  }
}
puts "clock trunk: [llength $cts_nets] nets for the tree builder"

join_fence
detailed_placement
