# Clock-gate cloning, sourced by the CTS stage before the tree is built
#
# Each of the window and lane clock gates drives 56 to 74 registers spread over up to
# 60 x 20 um (run 5, placed database). The tree builder then gives every gate a subtree of
# two or three levels below a leaf of the main tree, and the gated registers arrived about
# 200 ps after the free ones at SS. A gate is cloned here once for every group of about
# clock_gate_group registers, each clone placed among its group and driving it directly,
# so that a gated register sits about one clock-gate delay below the main tree's leaves.
# The clones share the original's clock, enable and test-enable nets, and are named after
# it with a _clone suffix; the equivalence check proves clock gates as enables.

set clock_gate_group 16
set clock_gate_master ICGx2_ASAP7_75t_R

# Split a list of {x y iterm} into parts pieces of near-equal size, by halving across the
# wider side of their bounding box.
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {int(round(double([llength $sinks]) * $first_parts / $parts))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$first_count - 1}]] $first_parts] \
    [split_sinks [lrange $sorted $first_count end] [expr {$parts - $first_parts}]]]
}

proc clone_clock_gates {} {
  global clock_gate_group clock_gate_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_gate_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    if {[$gate getMaster] ne $master} {
      $gate swapMaster $master
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set parts [expr {([llength $sinks] + $clock_gate_group - 1) / $clock_gate_group}]
    set groups [split_sinks $sinks $parts]
    set group [$gate getGroup]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set members [lindex $groups $index]
      set x 0
      set y 0
      foreach sink $members {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      if {$index == 0} {
        $gate setLocation $x $y
        continue
      }
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $clone
      }
      incr clones
    }
  }
  puts "clock gates: [llength $gates], clones added: $clones, up to $clock_gate_group registers a gate"
}
