# Engineering change on a routed database: the slew misses that only the
# extracted wires show are mended by sizing up their drivers, and only the
# resized cells and their nets are placed and routed again.

# The design's wires extracted with the kit's rules and read for every
# corner, as the final stage reads them.
proc eco_extract {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# Pins over their slew limit, as {pin limit slew} in ps. Every line of the
# report that names a miss must be read, and their number must equal the
# timer's own count.
proc eco_slew_misses {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 3
  set text [utl::redirectStringEnd]
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      lappend misses [list $pin $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unread line in the slew report: $line"
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $misses]} {
    error "eco: the slew report names [llength $misses] pins, the timer counts $count"
  }
  return $misses
}

# The output pin that drives a pin's or an output port's net. A net driven
# by an input port or by more than one cell cannot be sized, so it stops the
# stage.
proc eco_driver {pin} {
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $pin]
  }
  if {[llength $found] != 1} {
    error "eco: the slew report names $pin, which is no single pin or port"
  }
  set net [get_nets -of_objects $found]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "eco: net [get_full_name $net] of $pin has no single cell driver"
  }
  return [lindex $drivers 0]
}

# The worst slew over the loads of a driver's net, the output ports among
# them, in ps.
proc eco_worst_load_slew {driver} {
  set net [get_nets -of_objects $driver]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads [sta::get_port_pin $port]
    }
  }
  set worst 0.0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Sizes the driver's cell up, through the stronger cells of the same
# function and threshold flavour in order of area, until its loads' worst
# slew is within the target. Returns the instance's name, or nothing when
# no size reaches the target: the wire then holds the slew, and the cell
# gets its own master back.
proc eco_size_up {driver target} {
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    error "eco: $name is a $master, not a cell of the kit's library"
  }
  set current [lindex [get_lib_cells */$master] 0]
  set area [get_property $current area]
  set candidates {}
  foreach cell [sta::find_equiv_cells $current] {
    set cell_name [get_name $cell]
    if {[string match "*_ASAP7_75t_$flavour" $cell_name]
        && ![string match "*xp*" $cell_name] && ![string match "*x1p*" $cell_name]
        && [get_property $cell area] > $area} {
      lappend candidates [list $cell_name [get_property $cell area]]
    }
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set cell_name [lindex $candidate 0]
    replace_cell $inst $cell_name
    set slew [eco_worst_load_slew $driver]
    puts [format "eco: %s %s -> %s, worst load slew %.1f ps" $name $master $cell_name $slew]
    if {$slew <= $target} {
      return $name
    }
  }
  replace_cell $inst $master
  puts "eco: $name stays a $master, since no size reaches $target ps"
  return {}
}

# One round: every pin over its limit at the slow corner gets its driver
# sized until the slew has the given margin under the limit, in percent.
# Where the wire alone is too slow, its net is marked to be routed again,
# since such a wire is a detour that the router took round a crowded spot.
# Returns a list of the resized instances and the nets to route again.
proc eco_mend_slew {margin} {
  set resized {}
  set reroute {}
  foreach miss [eco_slew_misses] {
    lassign $miss pin limit slew
    set driver [eco_driver $pin]
    set net [get_full_name [get_nets -of_objects $driver]]
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    puts [format "eco: %s at %.1f ps against %.1f, net %s driven by %s" $pin $slew $limit $net [get_full_name $driver]]
    set inst [eco_size_up $driver $target]
    if {$inst ne ""} {
      lappend resized $inst
    } else {
      lappend reroute $net
    }
  }
  return [list [lsort -unique $resized] [lsort -unique $reroute]]
}

# The resized cells are legalised with every other cell held where it is,
# and each net that touches a cell that changed or moved loses its wires,
# as do the nets marked to be routed again, so that the router draws only
# those again.
proc eco_place_and_route {resized reroute drc_report} {
  set block [ord::get_db_block]
  set held {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # A resized cell that finds no room among the held cells may push the
  # cells within 3 um of it.
  if {[catch {detailed_placement; check_placement} message]} {
    puts "eco: legalisation with every other cell held failed ($message), cells within 3 um of a resized cell may move"
    set reach [dbu 3.0]
    set boxes [lmap name $resized {[$block findInst $name] getBBox}]
    foreach inst $held {
      set box [$inst getBBox]
      foreach near $boxes {
        if {[$box xMax] >= [$near xMin] - $reach && [$box xMin] <= [$near xMax] + $reach
            && [$box yMax] >= [$near yMin] - $reach && [$box yMin] <= [$near yMax] + $reach} {
          $inst setPlacementStatus PLACED
          break
        }
      }
    }
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched $resized
  foreach inst [$block getInsts] {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      lappend touched [$inst getName]
    }
  }
  set nets {}
  foreach name [lsort -unique $touched] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach name $reroute {
    lappend nets [$block findNet $name]
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength [lsort -unique $touched]] cells changed or moved, [llength $nets] nets routed again"
  global_route -end_incremental

  eco_route_clean $drc_report
}

# The router can leave a few violations where a rerouted net meets its
# neighbours. The nets that it names lose their wires and are routed again.
# Where that leaves a knot of violations in one spot, the next tries also
# free every net of the cells within 2 um (then 4 um) of each violation, so
# that the router can lay the spot out anew. At most four tries.
proc eco_route_clean {drc_report} {
  set block [ord::get_db_block]
  set tries 0
  while {1} {
    detailed_route -output_drc $drc_report
    set text [read_file $drc_report]
    set violations [regexp -all {violation type:} $text]
    if {$violations == 0} {
      break
    }
    if {[incr tries] > 4} {
      error "eco: the router left $violations violations after $tries routes"
    }
    set culprits {}
    foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
          error "eco: the router names net $name, which the design does not hold"
        }
        lappend culprits $net
      }
    }
    if {$tries >= 3} {
      set reach [dbu [expr {2.0 * ($tries - 2)}]]
      set boxes {}
      foreach {line x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {[dbu $x1] - $reach}] [expr {[dbu $y1] - $reach}] \
          [expr {[dbu $x2] + $reach}] [expr {[dbu $y2] + $reach}]]
      }
      if {[llength $boxes] == 0} {
        error "eco: no violation box could be read in $drc_report"
      }
      set spot 0
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach near $boxes {
          lassign $near xl yl xh yh
          if {[$box xMax] >= $xl && [$box xMin] <= $xh && [$box yMax] >= $yl && [$box yMin] <= $yh} {
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend culprits $net
              }
            }
            incr spot
            break
          }
        }
      }
      puts "eco: $spot cells within [microns $reach] um of the violations have their nets routed again"
    }
    set culprits [lsort -unique $culprits]
    if {[llength $culprits] == 0} {
      error "eco: the router left $violations violations on no signal net"
    }
    foreach net $culprits {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: $violations violations left, [llength $culprits] nets named there routed again"
  }
}
