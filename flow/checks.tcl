# Until the chains are stitched, scan ports and the ways' scan pins carry no
# path, so they are the one kind of endpoint that may stay unconstrained.
proc check_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set log [utl::redirectStringEnd]
  set faults {}
  foreach line [split $log \n] {
    set pin [string trim $line]
    if {[regexp {^[^ ]+$} $pin] && ![regexp {(^|/)scan_(in|out)\[} $pin]} {
      lappend faults $pin
    }
  }
  if {[regexp {There (?:are|is) ([0-9]+) unclocked} $log -> count] && $count > 0} {
    puts -nonewline $log
    error "checks: $count unclocked register pins"
  }
  if {[llength $faults] > 0} {
    puts -nonewline $log
    error "checks: [llength $faults] unconstrained endpoints, first [lindex $faults 0]"
  }
}

# inside the core, placed and fixed, and overlapping no other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "checks: illegal macros\n[join $faults \n]"
  }
}

# every supply pin on a supply net, and each supply net whole
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "checks: [llength $open] supply pins unconnected, first [lindex $open 0]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
