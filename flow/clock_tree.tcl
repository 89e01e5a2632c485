# Clock tree of mcs_top, sourced by cts.tcl while the SRAM clock pins are off clk

# tree builder
# About 180 clock gates feed the window and lane registers. Balanced levels keep their
# branches about as deep as the free ones (run 4 had 216 ps of skew at SS without). The
# clock gates get a tree of their own, grouped by four within 30 um, because leaves to four
# gates 195 um apart were the slowest after routing (run 7: 213 ps).
# Below a hand-drawn trunk, the builder builds only the nets that clock_trunk.tcl lists.
set tree_options {}
if {[info exists cts_nets]} {
  lappend tree_options -clk_nets [join [lmap net $cts_nets {$net getName}] " "]
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30 {*}$tree_options

# SRAM leaves
# The two clock pins of a macro load 50 fF, more than a whole register leaf. Hung on a
# register leaf after the tree, they brought its registers' clock slew to 108 ps at SS.
# Each macro gets a leaf buffer of its own beside its pins, driven from the net that feeds
# the nearest register leaf. The four registers of that leaf nearest to the buffer move
# onto it, so that the SRAM pin reconnect in cts.tcl takes it as the nearest leaf.
set sram_leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

set register_leaves {}
set tree_nets [list $clock_net]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set registers 0
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      incr registers
    }
  }
  if {$registers > 0 && $index > 0} {
    lappend register_leaves [lindex $tree_nets $index]
  }
}

set macro_pins [dict create]
foreach iterm $sram_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set index 0
dict for {macro pins} $macro_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }

  set host ""
  set host_distance 1e12
  foreach net $register_leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance < $host_distance} {
          set host $iterm
          set host_distance $distance
        }
      }
    }
  }

  # beside the pins, clear of the macro's 2.16 um halo
  set outline [$macro getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - [$sram_leaf_master getWidth] - 5 * $dbu / 2}]
  } else {
    set x [expr {[$outline xMax] + 5 * $dbu / 2}]
  }
  set buffer [odb::dbInst_create $block $sram_leaf_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[$host getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set registers {}
  foreach iterm [[$host getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] register_x register_y
      lappend registers [list [expr {abs($register_x - $x) + abs($register_y - $pin_y)}] $iterm]
    }
  }
  foreach entry [lrange [lsort -integer -index 0 $registers] 0 3] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  puts "[$macro getName]: clkbuf_sram_$index beside [[$host getInst] getName]"
  incr index
}

# early branches
# The latency balancing works in whole delay buffers and leaves some branches up to 45 ps
# ahead of the mean at SS: groups of gated registers, and the TAP flops behind their clock
# mux. Every branch whose earliest register is more than 25 ps ahead of the mean gets delay
# buffers, measured on the tree as built. A branch is the first cell above a register that
# is not a buffer, or else its leaf net. The buffers go in front of a clock gate's clock pin,
# behind the TAP clock mux, and on a leaf they take over only its early registers.
set early_margin 25
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_buffers 0

# The tree builder leaves the timer without clocks, so the SDC is read again, as cts.tcl
# does after the tree.
proc update_clock_timing {} {
  sta::network_changed
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc clock_tree_nets {} {
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# mean latency at SS, and each branch's earliest latency with its registers
proc branch_arrivals {} {
  update_clock_timing
  set branches [dict create]
  set branch_of [dict create]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set sum [expr {$sum + $time}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    if {![dict exists $branch_of $leaf]} {
      set branch $leaf
      set net $leaf
      while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate getIoType] eq "OUTPUT"} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        # A macro's own leaf buffer is a branch as a whole, so that a delay goes in front
        # of it and its registers stay on the net that the macro's pins join later.
        if {![string match BUF* [[$driver getMaster] getName]] ||
            [string match clkbuf_sram_* [$driver getName]]} {
          set branch $driver
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      dict set branch_of $leaf $branch
    }
    set branch [dict get $branch_of $leaf]
    if {![dict exists $branches $branch]} {
      dict set branches $branch [list $time {}]
    }
    lassign [dict get $branches $branch] earliest registers
    lappend registers [list $time $iterm]
    dict set branches $branch [list [expr {min($earliest, $time)}] $registers]
  }
  return [list [expr {$sum / $count}] $branches]
}

# count buffers in a chain from net; returns the chain's output net
proc delay_chain {net count x y} {
  global delay_master delay_buffers
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master "clkbuf_delay_$delay_buffers"]
    set output [odb::dbNet_create $block "clknet_delay_$delay_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr delay_buffers
  }
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc delay_branch {branch count floor registers tree_nets} {
  if {[string match *dbInst $branch]} {
    lassign [$branch getLocation] x y
    foreach iterm [$branch getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] in $tree_nets} {
        move_loads [list $iterm] [delay_chain [$iterm getNet] $count $x $y]
        return
      }
    }

    # The TAP clock mux takes clk through its own gates, so its output is delayed instead.
    foreach iterm [$branch getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend loads $load
          }
        }
        move_loads $loads [delay_chain [$iterm getNet] $count $x $y]
        return
      }
    }
    return
  }

  set early {}
  set x 0
  set y 0
  foreach entry $registers {
    lassign $entry time iterm
    if {$time < $floor} {
      lappend early $iterm
      lassign [[$iterm getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
  }
  set x [expr {$x / [llength $early]}]
  set y [expr {$y / [llength $early]}]
  move_loads $early [delay_chain $branch $count $x $y]
}

# One buffer in front of the earliest clock gate gives the step of a delay buffer.
set tree_nets [clock_tree_nets]
lassign [branch_arrivals] mean branches
set floor [expr {$mean - $early_margin}]
set first ""
set first_time 1e9
dict for {branch entry} $branches {
  if {[string match *dbInst $branch] && [string match ICG* [[$branch getMaster] getName]] &&
      [lindex $entry 0] < $first_time} {
    set first $branch
    set first_time [lindex $entry 0]
  }
}
delay_branch $first 1 $floor {} $tree_nets
lassign [branch_arrivals] mean branches
set step [expr {[lindex [dict get $branches $first] 0] - $first_time}]

set tree_nets [clock_tree_nets]
set delayed 0
dict for {branch entry} $branches {
  lassign $entry earliest registers
  if {$earliest < $floor} {
    delay_branch $branch [expr {int(ceil(($floor - $earliest) / $step))}] $floor $registers $tree_nets
    incr delayed
  }
}
puts [format "clock tree: mean %.1f ps at SS, delay step %.1f ps, %d branches delayed by %d buffers" \
  $mean $step $delayed $delay_buffers]
