# Result lines and pending rows shared by the sign-off scripts of mcs_top

proc give_up {script message} {
  puts "$script: FAIL, $message"
  exit 1
}

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# pending rows: KEY, two spaces, reason. Only keys without a colon are ours.
proc read_pending {script file} {
  set rows [dict create]
  if {![file exists $file]} {
    return $rows
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      give_up $script "cannot read the pending row '$line' in $file"
    }
    if {[string first : $key] < 0} {
      dict set rows $key $reason
    }
  }
  close $handle
  return $rows
}

set check_pending [dict create]
set check_failed {}
set check_opened {}
set check_passed {}

proc record_check {name ok figure} {
  global check_pending check_failed check_opened check_passed
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $figure]
    if {[dict exists $check_pending $name]} {
      puts [format "      %-26s its pending row is no longer true and should be removed" ""]
    }
    lappend check_passed $name
  } elseif {[dict exists $check_pending $name]} {
    puts [format "OPEN  %-26s %s" $name $figure]
    puts [format "      %-26s pending: %s" "" [dict get $check_pending $name]]
    lappend check_opened $name
  } else {
    puts [format "FAIL  %-26s %s" $name $figure]
    lappend check_failed $name
  }
}

proc finish {script} {
  global check_failed check_opened check_passed
  if {[llength $check_passed] + [llength $check_opened] + [llength $check_failed] == 0} {
    give_up $script "nothing was checked"
  }
  if {[llength $check_failed] > 0} {
    puts "$script: FAIL ([llength $check_passed] passed, [llength $check_opened] open, [llength $check_failed] failed: [join $check_failed " "])"
    exit 1
  }
  puts "$script: PASS ([llength $check_passed] passed, [llength $check_opened] open)"
  exit 0
}
