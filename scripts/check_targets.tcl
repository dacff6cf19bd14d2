set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $root/flow/common.tcl
source $root/flow/$level/setup.tcl

set database $results_dir/6_final.odb
if {![file exists $database]} {
  error "check_targets: missing $database"
}
read_db $database
set block [ord::get_db_block]
set misses 0

proc result {name ok detail} {
  global misses
  if {$ok} {
    puts "check_targets: pass $name ($detail)"
  } else {
    puts "check_targets: MISS $name ($detail)"
    incr misses
  }
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# cell classes
# Logic cells are standard cells with a signal pin, so fillers, decaps and
# taps count in neither the SLVT share nor the logic area.
set logic_cells 0
set slvt_cells 0
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set ways {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set signal_pins [lsearch -all -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {[$master isBlock]} {
      dict set kinds $name macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set kinds $name tap
    } elseif {[$master isCore] && [llength $signal_pins] > 0} {
      dict set kinds $name logic
    } else {
      dict set kinds $name other
    }
  }
  switch [dict get $kinds $name] {
    macro {
      set macro_area [expr {$macro_area + [area_of $master]}]
      if {$name eq "mfib_way"} {
        lappend ways $inst
      }
    }
    tap {
      set tap_area [expr {$tap_area + [area_of $master]}]
    }
    logic {
      incr logic_cells
      set logic_area [expr {$logic_area + [area_of $master]}]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
      }
    }
  }
}
if {$logic_cells == 0} {
  error "check_targets: no logic cells in $database"
}

# slvt share
# At most 28% of cells, at each level and over the whole engine, where the
# top holds four copies of the way.
set slvt_limit 28.0
set share [expr {100.0 * $slvt_cells / $logic_cells}]
result "$level SLVT share" [expr {$share <= $slvt_limit}] \
  [format "%.1f%%, %d of %d cells, at most %.0f%%" $share $slvt_cells $logic_cells $slvt_limit]
set counts [open $reports_dir/cells.txt w]
puts $counts "cells $logic_cells"
puts $counts "slvt_cells $slvt_cells"
close $counts

if {$level eq "mfib_way"} {
  # utilization
  # The floorplan sizes the core at 54% from the cells of the routed way,
  # and the routed way must stay within half a point of it either way.
  set core [core_area]
  set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core}]
  set low [expr {$CORE_UTILIZATION - 0.5}]
  set high [expr {$CORE_UTILIZATION + 0.5}]
  result "utilization" [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f%% of %.0f um2, planned %d%%, allowed %.1f%% to %.1f%%" $utilization $core $CORE_UTILIZATION $low $high]
}

if {$level eq "mfib"} {
  # whole engine
  set way_file $::env(WAY_CELLS)
  if {![file exists $way_file]} {
    error "check_targets: missing $way_file, which the way's run writes"
  }
  set way_counts {}
  foreach line [split [string trim [read_file $way_file]] \n] {
    if {![regexp {^(cells|slvt_cells) ([0-9]+)$} $line -> key value]} {
      error "check_targets: unparsed line in $way_file: $line"
    }
    dict set way_counts $key $value
  }
  if {[dict size $way_counts] != 2} {
    error "check_targets: $way_file lacks cells or slvt_cells"
  }
  set copies [llength $ways]
  set all_cells [expr {$logic_cells + $copies * [dict get $way_counts cells]}]
  set all_slvt [expr {$slvt_cells + $copies * [dict get $way_counts slvt_cells]}]
  set share [expr {100.0 * $all_slvt / $all_cells}]
  result "engine SLVT share" [expr {$share <= $slvt_limit}] \
    [format "%.1f%%, %d of %d cells with %d ways, at most %.0f%%" $share $all_slvt $all_cells $copies $slvt_limit]

  # outline
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  result "die outline" [expr {abs($aspect - $die_aspect) < 0.01}] \
    [format "%.2f x %.2f um, %.3f to 1, planned %.1f to 1 east to west" $width $height $aspect $die_aspect]

  # channels
  set order [lsort -real -index 1 [lmap inst $ways {list $inst [microns [[$inst getBBox] xMin]]}]]
  set ways [lmap item $order {lindex $item 0}]
  set names [lmap inst $ways {$inst getName}]
  set rows [lsort -unique [lmap inst $ways {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
  result "ways in one row" [expr {$copies == 4 && [llength $rows] == 1}] "west to east: $names"
  if {$copies == 4} {
    set gaps {}
    foreach {west east} {0 1 2 3} {
      set west_edge [microns [[[lindex $ways $west] getBBox] xMax]]
      set east_edge [microns [[[lindex $ways $east] getBBox] xMin]]
      lappend gaps [expr {$east_edge - $west_edge}]
    }
    set ok [expr {[tcl::mathfunc::min {*}$gaps] > 0 && [tcl::mathfunc::max {*}$gaps] <= $way_channel + 0.001}]
    result "way channels" $ok [format "%.2f and %.2f um, at most %.1f um" {*}$gaps $way_channel]
  }
}

if {$misses > 0} {
  puts "check_targets: $level misses $misses targets"
  exit 1
}
puts "check_targets: $level meets every target"
