set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
source $root/flow/mfib/setup.tcl

set config $root/signoff/parts/mfib_top.toml
set signoff_dir $::env(SIGNOFF_DIR)
foreach file [list $results_dir/6_final.odb $results_dir/final.spef $config] {
  if {![file exists $file]} {
    error "check_sensor: missing $file"
  }
}

set ::clock_tree_built 1
open_stage 6_final {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $results_dir/final.spef
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc result {name ok detail} {
  global misses
  if {$ok} {
    puts "check_sensor: pass $name ($detail)"
  } else {
    puts "check_sensor: MISS $name ($detail)"
    incr misses
  }
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ", such as [join [lrange $items 0 2] {, }]"
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# bottom layer of a wire or via shape
proc lowest_layer {shape} {
  if {![$shape isVia]} {
    return [$shape getTechLayer]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [$via getBottomLayer]
}

# pin shapes of an instance in design coordinates, as {net layer box}
proc pin_shapes {inst} {
  set shapes {}
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [$geometry getBox]
        $transform apply $rect
        lappend shapes [list $net_name [[$geometry getTechLayer] getName] [box_of $rect]]
      }
    }
  }
  return $shapes
}

set sensor [$block findInst u_sensor]
if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne $sensor_master} {
  error "check_sensor: no $sensor_master instance u_sensor"
}
set sensor_box [box_of [$sensor getBBox]]
set sensor_pins [pin_shapes $sensor]

# keep-out
set margin [dbu $sensor_keepout]
lassign $sensor_box x0 y0 x1 y1
set keepout [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $sensor && [overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result "cells clear of the sensor" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] within $sensor_keepout um[examples $intruders]"

# signal routing over the sensor
# A wire that ends on a sensor pin reaches into the block as far as the pin,
# and only that part of it is allowed below M6.
set lowest_allowed [[$tech findLayer M6] getRoutingLevel]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set low_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [box_of $shape]
    if {![overlaps $box $sensor_box] || [[lowest_layer $shape] getRoutingLevel] >= $lowest_allowed} {
      continue
    }
    set part [clip $box $sensor_box]
    set on_pin 0
    foreach pin $sensor_pins {
      lassign $pin pin_net pin_layer pin_box
      if {$pin_net eq $net_name && ![$shape isVia] && $pin_layer eq [[$shape getTechLayer] getName] && [inside $part $pin_box]} {
        set on_pin 1
      }
    }
    if {!$on_pin} {
      lappend low_shapes "$net_name on [[lowest_layer $shape] getName]"
    }
  }
}
result "no signal below M6 over the sensor" [expr {[llength $low_shapes] == 0}] \
  "[llength $low_shapes] shapes[examples $low_shapes]"

# sensor supply connections
set supply [$block findNet VDD_SENS]
if {$supply eq "NULL"} {
  error "check_sensor: no net VDD_SENS"
}
set strangers [lmap iterm [$supply getITerms] {
  expr {[$iterm getInst] eq $sensor ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}]
set sensor_terms [lmap iterm [$supply getITerms] {expr {[$iterm getInst] eq $sensor ? [[$iterm getMTerm] getName] : [continue]}}]
set ports [lmap bterm [$supply getBTerms] {$bterm getName}]
result "VDD_SENS joins only the sensor" [expr {[llength $strangers] == 0 && $sensor_terms eq {VDD_SENS} && $ports eq {VDD_SENS}}] \
  "sensor pin $sensor_terms, port $ports, [llength $strangers] other pins[examples $strangers]"

# A pin of another instance under a strap or via would join it by metal.
set supply_shapes {}
foreach swire [$supply getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      lappend supply_shapes [list [[$via getBottomLayer] getName] [box_of $wire]]
      lappend supply_shapes [list [[$via getTopLayer] getName] [box_of $wire]]
    } else {
      lappend supply_shapes [list [[$wire getTechLayer] getName] [box_of $wire]]
    }
  }
}
if {[llength $supply_shapes] == 0} {
  error "check_sensor: VDD_SENS has no straps"
}
set extent [lindex $supply_shapes 0 1]
foreach item $supply_shapes {
  lassign [lindex $item 1] a0 b0 a1 b1
  lassign $extent e0 f0 e1 f1
  set extent [list [expr {min($a0, $e0)}] [expr {min($b0, $f0)}] [expr {max($a1, $e1)}] [expr {max($b1, $f1)}]]
}
set touching {}
foreach inst [$block getInsts] {
  if {$inst eq $sensor || ![overlaps [box_of [$inst getBBox]] $extent]} {
    continue
  }
  foreach pin [pin_shapes $inst] {
    lassign $pin pin_net pin_layer pin_box
    foreach item $supply_shapes {
      if {[lindex $item 0] eq $pin_layer && [overlaps [lindex $item 1] $pin_box]} {
        lappend touching [$inst getName]
      }
    }
  }
}
set touching [lsort -unique $touching]
result "no other pin under VDD_SENS" [expr {[llength $touching] == 0}] "[llength $touching] instances[examples $touching]"

# bumps
# Each sources line of the sign-off configuration is a feed point under a
# bump's 16 um pad, so the points of one bump lie within a pad width.
set pad 16.0
set config_text [read_file $config]

proc feed_points {net} {
  global config config_text
  set lines [split $config_text \n]
  set start [lsearch -regexp $lines "^sources\\.$net\\s*="]
  if {$start < 0} {
    error "no sources.$net under \[power\] in $config"
  }
  set text ""
  set depth 0
  for {set i $start} {$i < [llength $lines]} {incr i} {
    regsub {#.*$} [lindex $lines $i] "" line
    append text $line " "
    set depth [expr {$depth + [regexp -all {\[} $line] - [regexp -all {\]} $line]}]
    if {$depth == 0 && [string first "\[" $text] >= 0} {
      break
    }
  }
  set number {-?[0-9]+(?:\.[0-9]*)?}
  set point "\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
  set points {}
  foreach {all layer x y} [regexp -all -inline $point $text] {
    lappend points [list $layer $x $y]
  }
  regsub -all $point $text "" rest
  regsub "^sources\\.$net\\s*=" $rest "" rest
  if {[string trim [string map {\[ "" \] "" , ""} $rest]] ne "" || [llength $points] == 0} {
    error "unparsed sources.$net in $config near: [string range [string trim $rest] 0 60]"
  }
  return $points
}

if {[catch {feed_points VDD_SENS} points]} {
  result "VDD_SENS sources" 0 $points
  set points {}
}
set bumps {}
foreach point $points {
  lassign $point layer x y
  set found -1
  for {set k 0} {$k < [llength $bumps]} {incr k} {
    lassign [lindex $bumps $k 0] bx by
    if {abs($x - $bx) <= $pad && abs($y - $by) <= $pad} {
      set found $k
    }
  }
  if {$found < 0} {
    lappend bumps [list [list $x $y] [list $point]]
  } else {
    lset bumps $found 1 [concat [lindex $bumps $found 1] [list $point]]
  }
}
set centres {}
foreach bump $bumps {
  set members [lindex $bump 1]
  set x [expr {[tcl::mathop::+ {*}[lmap p $members {lindex $p 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $members {lindex $p 2}]] / [llength $members]}]
  lappend centres [list $x $y]
}
result "VDD_SENS fed from two bumps" [expr {[llength $bumps] == 2}] \
  "[llength $points] feed points under [llength $bumps] pads at [lmap c $centres {format (%.1f,%.1f) {*}$c}]"

set off_strap {}
foreach point $points {
  lassign $point layer x y
  set spot [list [dbu $x] [dbu $y] [dbu $x] [dbu $y]]
  set on 0
  foreach item $supply_shapes {
    if {[lindex $item 0] eq $layer && [inside $spot [lindex $item 1]]} {
      set on 1
    }
  }
  if {!$on} {
    lappend off_strap "$layer $x $y"
  }
}
result "VDD_SENS feed points on its straps" [expr {[llength $off_strap] == 0}] "[llength $off_strap] off the straps[examples $off_strap]"

set foreign {}
foreach net {VDD VSS} {
  if {[catch {feed_points $net} others]} {
    result "$net sources" 0 $others
    continue
  }
  foreach point $others {
    lassign $point layer x y
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($x - $cx) < $pad / 2 && abs($y - $cy) < $pad / 2} {
        lappend foreign "$net $x $y"
      }
    }
  }
}
result "VDD_SENS bumps dedicated" [expr {[llength $foreign] == 0}] "[llength $foreign] feed points of other nets under its pads[examples $foreign]"

# static drop
# The sign-off solves the drop at the typical corner, 0.7 V, and the sensor
# net is held to 1% of that.
set drop_limit 1.0
set volts 0.7
proc sensor_drop {report_file voltage_file volts} {
  if {[file exists $report_file]} {
    set report [read_file $report_file]
    if {[regexp {"ir"\s*:\s*\{} $report]} {
      if {![regexp {\{[^{}]*"name"\s*:\s*"drop/VDD_SENS"[^{}]*\}} $report item]
          || ![regexp {"text"\s*:\s*"([^"]*)"} $item -> text]} {
        error "the ir check in $report_file has no drop/VDD_SENS"
      }
      if {![regexp {^([0-9.]+) %} $text -> drop]} {
        error "unparsed drop/VDD_SENS in $report_file: $text"
      }
      return [list $drop "$report_file: $text"]
    }
  }
  if {![file exists $voltage_file]} {
    error "neither $report_file nor $voltage_file gives it"
  }
  set lines [split [string trim [read_file $voltage_file]] \n]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage" || [llength $lines] < 2} {
    error "unparsed header or no voltages in $voltage_file"
  }
  set lowest $volts
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "unparsed line in $voltage_file: $line"
    }
    set lowest [expr {min($lowest, [lindex $fields 5])}]
  }
  set drop [expr {100.0 * ($volts - $lowest) / $volts}]
  return [list $drop "$voltage_file, lowest [format %.4f $lowest] V"]
}

if {[catch {sensor_drop $signoff_dir/report.json $signoff_dir/ir/VDD_SENS.voltage.csv $volts} found]} {
  result "VDD_SENS static drop" 0 "no figure: $found"
} else {
  lassign $found drop source
  result "VDD_SENS static drop" [expr {$drop <= $drop_limit}] [format "%.3f%%, at most %.1f%%, from %s" $drop $drop_limit $source]
}

# interface timing
# The view must carry the specification's 1.5 ns setup and 0.5 ns hold, so
# that a relaxed view cannot pass.
set inputs [get_pins -quiet [list u_sensor/en u_sensor/start u_sensor/trim*]]
if {[llength $inputs] != 8} {
  error "check_sensor: [llength $inputs] sensor inputs found, not 8"
}
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach {check side need} {setup max 1.5e-9 hold min 0.5e-9} {
    set paths [find_timing_paths -to $inputs -path_delay $side -scenes $corner -group_path_count 100 -endpoint_path_count 1]
    set ended [lsort -unique [lmap path $paths {get_full_name [$path pin]}]]
    set worst ""
    set short_margin {}
    foreach path $paths {
      if {$worst eq "" || [$path slack] < $worst} {
        set worst [$path slack]
      }
      if {[$path margin] < $need - 1e-12} {
        lappend short_margin [get_full_name [$path pin]]
      }
    }
    set ok [expr {[llength $ended] == 8 && $worst ne "" && $worst >= 0 && [llength $short_margin] == 0}]
    set worst_text none
    if {$worst ne ""} {
      set worst_text [format "%+.3f ns" [expr {$worst * 1e9}]]
    }
    result "sensor input $check at $corner" $ok \
      [format "%d of 8 inputs timed, worst slack %s, %d with a %s under %.1f ns" \
        [llength $ended] $worst_text [llength $short_margin] $check [expr {$need * 1e9}]]
  }
}

# crossings
# Every path between sens_clk and another clock must end at a set_max_delay
# no longer than one pclk cycle.
set bound 10.0e-9
foreach other {pclk clk} {
  foreach {from to} [list sens_clk $other $other sens_clk] {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set loose {}
    set worst ""
    foreach path $paths {
      if {![$path is_path_delay] || [$path data_required_time] > $bound + 1e-12 || [$path slack] < 0} {
        lappend loose [get_full_name [$path pin]]
      }
      if {$worst eq "" || [$path slack] < $worst} {
        set worst [$path slack]
      }
    }
    set needed [expr {$other eq "pclk"}]
    set ok [expr {[llength $loose] == 0 && (!$needed || [llength $paths] > 0)}]
    result "$from to $to bounded" $ok \
      "[llength $paths] endpoints, [llength $loose] without a met bound of 10 ns[examples $loose]"
  }
}

if {$misses > 0} {
  puts "check_sensor: the sensor misses $misses checks"
  exit 1
}
puts "check_sensor: the sensor meets its keep-out, supply and interface checks"
