# The data pin of a TAP scan mux (u_tap.scan_mux_N, an AO22 cell)
#
# The chain stitching connects the scan select to A1 and the previous chain element to A2.
# Timing repair may swap the two inputs of an AND pair, since the function stays the same:
# run 10's repair moved scan_in[15] to A1 of u_tap.scan_mux_5. The data pin is therefore the
# one of A1 and A2 whose net does not lead back, through buffers, to u_tap.scan_select. An
# empty result means that neither or both do.
proc scan_mux_data_pin {mux} {
  set data {}
  foreach pin {A1 A2} {
    set net [[$mux findITerm $pin] getNet]
    set from_select 0
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[$driver getName] eq "u_tap.scan_select"} {
        set from_select 1
        break
      }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$from_select} {
      lappend data $pin
    }
  }
  if {[llength $data] != 1} {
    return ""
  }
  return [lindex $data 0]
}
