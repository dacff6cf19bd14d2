set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $root/flow/common.tcl
source $root/flow/$level/setup.tcl

read_physical
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set misses 0

proc result {name ok detail} {
  global misses
  if {$ok} {
    puts "check_floorplan: pass $name ($detail)"
  } else {
    puts "check_floorplan: MISS $name ($detail)"
    incr misses
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc pin_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set box [box_microns $shape]
  lassign $box x0 y0 x1 y1
  return [list [[$shape getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc edge_of {port} {
  lassign [pin_of $port] layer x y
  if {$layer eq ""} {
    return none
  }
  lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
  set distances [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc limit_value {key} {
  global root level
  set text [read [open $root/signoff/$level.limits.toml]]
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    error "check_floorplan: no $key in signoff/$level.limits.toml"
  }
  return $value
}

proc level_of {layer_name} {
  return [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}

# routing layers
set top_layer [limit_value top_layer]
set top_supply_layer [limit_value top_supply_layer]
result "signal layers" [expr {$MAX_ROUTING_LAYER eq $top_layer}] "flow $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, limit $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
      if {[level_of $layer] > [level_of $limit]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
result "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] above the limit [lrange $high_pins 0 2]"
# Only wires of 20 um or more count as straps or rails. Via landings and
# the short joins onto macro supply pins do not.
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) >= [dbu 20.0]} {
        set layer [[$wire getTechLayer] getName]
        if {$layer ni $grid_layers} {
          lappend grid_layers $layer
        }
      }
    }
  }
}
set stray [lmap layer $grid_layers {expr {$layer in $power_layers ? [continue] : $layer}}]
result "grid layers" [expr {[llength $grid_layers] > 0 && [llength $stray] == 0}] "[lsort $grid_layers], planned $power_layers"

# scan flip-flops
# Every flip-flop must be a scan flip-flop whose enable comes from scan_en,
# through buffers or pairs of inverters at most.
set plain {}
set scan_count 0
set loose {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_count
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    set hops 0
    while {$net ne "NULL" && [$net getBTerms] eq "" && $hops < 20} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] kind]} {
        break
      }
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr hops
    }
    if {$net eq "NULL" || $inversions % 2 != 0
        || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] < 0} {
      lappend loose [$inst getName]
    }
  } elseif {[string match DFF* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
result "scan flip-flops" [expr {[llength $plain] == 0}] "$scan_count scan, [llength $plain] plain [lrange $plain 0 2]"
result "scan enable" [expr {[llength $loose] == 0}] "[llength $loose] enables off scan_en [lrange $loose 0 2]"

# scan chains
# Each chain is traced back from its scan_out port, through buffers, scan
# flip-flops (QN back to SI) and at the top a way's own chain, to a scan_in
# port. Bits 5w to 5w + 4 of the top are way w's chains.
if {$level eq "mfib_way"} {
  set planned_chains {0 clk 1 clk 2 clk 3 clk 4 clk}
} else {
  set planned_chains {}
  for {set bit 0} {$bit < 20} {incr bit} {
    dict set planned_chains $bit "u_way[expr {$bit / 5}] [expr {$bit % 5}]"
  }
  lappend planned_chains 20 clk 21 clk 22 clk 23 clk 24 clk 25 clk 26 pclk 27 sens_clk
}
set max_chain_length 700

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 50} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# returns the scan_in port reached (or the fault met), the flip-flops from
# scan_in to scan_out, and the way chains passed
proc trace_chain {bit} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list "no scan_out\[$bit\]" {} {}]
  }
  set net [$bterm getNet]
  set flops {}
  set seen {}
  set ways {}
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] [lreverse $flops] $ways]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven net [$net getName]" [lreverse $flops] $ways]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set input A
    } elseif {[string match SDF* $master] && $pin eq "QN"} {
      if {[dict exists $seen $inst]} {
        return [list "a loop at [$inst getName]" [lreverse $flops] $ways]
      }
      dict set seen $inst 1
      lappend flops $inst
      set input SI
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> way_bit]} {
      lappend ways "[$inst getName] $way_bit"
      set input "scan_in\[$way_bit\]"
    } else {
      return [list "[$inst getName] ($master)" [lreverse $flops] $ways]
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return [list "[$inst getName]/$input open" [lreverse $flops] $ways]
    }
  }
}

set open_chains {}
set long_chains {}
set mixed_chains {}
set first_stage_ends {}
set longest 0
set on_chain {}
dict for {bit planned} $planned_chains {
  lassign [trace_chain $bit] start flops ways
  if {$start ne "scan_in\[$bit\]"} {
    lappend open_chains "$bit from $start"
  }
  foreach inst $flops {
    dict incr on_chain [$inst getName]
  }
  set longest [expr {max($longest, [llength $flops])}]
  if {[llength $flops] > $max_chain_length} {
    lappend long_chains "$bit [llength $flops]"
  }
  set domains [lsort -unique [lmap inst $flops {clock_of $inst}]]
  if {[string match u_way* $planned]} {
    set found [expr {[llength $flops] == 0 && $ways eq [list $planned]}]
  } else {
    set found [expr {[llength $ways] == 0 && $domains eq [list $planned]}]
  }
  if {!$found} {
    lappend mixed_chains "$bit [expr {[llength $flops] + [llength $ways] ? [concat $domains $ways] : "empty"}], planned $planned"
  }
  set last [lindex $flops end]
  regsub {\$_.*$} [expr {$last eq "" ? "" : [$last getName]}] "" register
  if {[regexp {(^|\.)u_sync[^.]*\.stage1} $register]} {
    lappend first_stage_ends "$bit [$last getName]"
  }
}
set scan_flops [lmap inst $cells {expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
set missing [lmap name $scan_flops {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
set repeated [dict keys [dict filter $on_chain script {name count} {expr {$count > 1}}]]
set scan_ports [llength [ports_like scan_in*]]

result "scan chains" [expr {$scan_ports == [dict size $planned_chains] && [llength $open_chains] == 0}] \
  "$scan_ports scan_in ports, [dict size $planned_chains] planned, [llength $open_chains] not from their own port [lrange $open_chains 0 2]"
result "scan chain length" [expr {[llength $long_chains] == 0}] "longest $longest, at most $max_chain_length"
result "scan chain domains" [expr {[llength $mixed_chains] == 0}] "[llength $mixed_chains] not as planned [lrange $mixed_chains 0 2]"
result "scan flip-flops on chains" [expr {[llength $missing] == 0 && [llength $repeated] == 0}] \
  "[llength $missing] off every chain [lrange $missing 0 2], [llength $repeated] on two"
result "scan chain ends" [expr {[llength $first_stage_ends] == 0}] "[llength $first_stage_ends] end on a synchronizer's first stage $first_stage_ends"

# macros
# A DEF holds no core outline, so the core is taken as the rows and macros
# together, which is what the floorplan made it.
set core [box_microns [$block getDieArea]]
lassign $core core_x1 core_y1 core_x0 core_y0
foreach object [concat [$block getRows] $macros] {
  lassign [box_microns [$object getBBox]] x0 y0 x1 y1
  set core_x0 [expr {min($core_x0, $x0)}]
  set core_y0 [expr {min($core_y0, $y0)}]
  set core_x1 [expr {max($core_x1, $x1)}]
  set core_y1 [expr {max($core_y1, $y1)}]
}
set die [box_microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set clashes {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps [box_microns [[lindex $macros $i] getBBox]] [box_microns [[lindex $macros $j] getBBox]]]} {
      lappend clashes "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
result "macros apart" [expr {[llength $clashes] == 0}] "[llength $macros] macros, overlapping: $clashes"

set covered {}
foreach inst $cells {
  set box [box_microns [$inst getBBox]]
  foreach macro $macros {
    if {[overlaps $box [box_microns [$macro getBBox]]]} {
      lappend covered [$inst getName]
      break
    }
  }
}
result "cells off macros" [expr {[llength $covered] == 0}] "[llength $covered] cells on a macro [lrange $covered 0 2]"

if {$level eq "mfib_way"} {
  # utilization
  # The core is sized at 54% from the cells of the routed way, so the
  # placed way stands below it by what the clock tree and repair add later,
  # about 1.4 points in the routed way of run rebuild-1. Placement may read
  # up to 2 points under the plan and half a point over it.
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  result "utilization" [expr {$utilization >= $CORE_UTILIZATION - 2.0 && $utilization <= $CORE_UTILIZATION + 0.5}] \
    [format "%.1f%%, planned %d%%" $utilization $CORE_UTILIZATION]

  # sram rows
  # North row upright (R0, MY) with read pins down, south row flipped (MX,
  # R180) with read pins up, and every pin edge facing a channel rather than
  # another SRAM.
  set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
  set middle [expr {($core_y0 + $core_y1) / 2}]
  set wrong {}
  set blind {}
  foreach inst $srams {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    set north [expr {$y0 > $middle}]
    if {($north && $orient ni {R0 MY}) || (!$north && $orient ni {MX R180})} {
      lappend wrong "[$inst getName] $orient"
    }
    set pin_x [expr {$orient in {R0 MX} ? $x0 : $x1}]
    set facing [expr {$orient in {R0 MX} ? -1 : 1}]
    set probe [list [expr {$pin_x + $facing * 2.0 - 0.1}] [expr {$y0 + 1}] [expr {$pin_x + $facing * 2.0 + 0.1}] [expr {$y1 - 1}]]
    foreach other $srams {
      if {$other ne $inst && [overlaps $probe [box_microns [$other getBBox]]]} {
        lappend blind [$inst getName]
      }
    }
  }
  result "sram count" [expr {[llength $srams] == 10}] "[llength $srams] $sram_master"
  result "sram orientation" [expr {[llength $wrong] == 0}] "wrong: $wrong"
  result "sram pin edges" [expr {[llength $blind] == 0}] "facing another SRAM: $blind"
  set band_low 0.0
  set band_high $core_y1
  foreach inst $srams {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$y1 < $middle} {
      set band_low [expr {max($band_low, $y1)}]
    } else {
      set band_high [expr {min($band_high, $y0)}]
    }
  }
  result "band height" [expr {$band_high - $band_low >= $band_height - 0.5}] \
    [format "%.2f um, planned %.1f um" [expr {$band_high - $band_low}] $band_height]

  # edge pins
  set misplaced {}
  set unlevel {}
  foreach port [ports_like *] {
    set edge [edge_of $port]
    set far [string match far_* $port]
    if {($far && $edge ne $far_edge) || (!$far && $edge ne $near_edge)} {
      lappend misplaced "$port $edge"
    }
    lassign [pin_of $port] layer x y
    if {$layer ni $pin_layers || $y < $band_low || $y > $band_high} {
      lappend misplaced "$port $layer [format %.2f $y]"
    }
    if {$far} {
      regsub {^far_res_} $port near_res_ near
      regsub {^far_key_} $near near_key_ near
      lassign [pin_of $near] near_layer near_x near_y
      if {$near_layer ne $layer || abs($near_y - $y) > 0.05} {
        lappend unlevel $port
      }
    }
  }
  result "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge or band [lrange $misplaced 0 2]"
  result "far pins level with near pins" [expr {[llength $unlevel] == 0}] "[llength $unlevel] not [lrange $unlevel 0 2]"
  set layers_used [lsort -unique [lmap port [ports_like *] {lindex [pin_of $port] 0}]]
  result "pin layers alternate" [expr {$layers_used eq [lsort $pin_layers]}] "$layers_used"
}

if {$level eq "mfib"} {
  # outline
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  result "die aspect" [expr {abs($aspect - $die_aspect) < 0.01}] [format "%.3f, planned %.1f" $aspect $die_aspect]
  set margins [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
  result "core margin" [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin - 0.01}] "[lmap m $margins {format %.2f $m}] um"

  # ways
  set ways [lsort -command compare_names [lmap inst $macros {expr {[[$inst getMaster] getName] eq $way_master ? $inst : [continue]}}]]
  set order {}
  foreach inst $ways {
    lappend order [list [$inst getName] [lindex [box_microns [$inst getBBox]] 0] [$inst getOrient]]
  }
  set by_x [lmap item [lsort -real -index 1 $order] {lindex $item 0}]
  set orients [lmap item $order {lindex $item 2}]
  result "way order" [expr {[llength $ways] == 4 && $by_x eq [lmap item $order {lindex $item 0}]}] "west to east: $by_x"
  set mirrored [expr {[llength $ways] == 4 && [lindex $orients 0] eq [lindex $orients 1]
    && [lindex $orients 2] eq [lindex $orients 3] && [lindex $orients 1] ne [lindex $orients 2]}]
  result "east pair mirrors west pair" $mirrored "$orients"

  # A way's near side is where its clock pin lies.
  set turned {}
  foreach inst $ways index {0 1 2 3} {
    set master [$inst getMaster]
    set shape [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
    set pin_x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {[$inst getOrient] in {MY R180} ? $x1 - $pin_x : $x0 + $pin_x}]
    set near_east [expr {$x > ($x0 + $x1) / 2}]
    if {$near_east != ($index < 2)} {
      lappend turned [$inst getName]
    }
  }
  result "near sides face the spine" [expr {[llength $turned] == 0}] "turned away: $turned"
  if {[llength $ways] == 4} {
    set boxes [lmap inst $ways {box_microns [$inst getBBox]}]
    set west_gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    set east_gap [expr {[lindex $boxes 3 0] - [lindex $boxes 2 2]}]
    result "way channels" [expr {$west_gap <= $way_channel + 0.01 && $east_gap <= $way_channel + 0.01 && $west_gap > 0 && $east_gap > 0}] \
      [format "%.2f and %.2f um, at most %.1f" $west_gap $east_gap $way_channel]
    set spine_x0 [lindex $boxes 1 2]
    set spine_x1 [lindex $boxes 2 0]
  } else {
    set spine_x0 $core_x0
    set spine_x1 $core_x1
  }
  set centre_x [expr {($spine_x0 + $spine_x1) / 2}]
  set centre_y [expr {($die_y0 + $die_y1) / 2}]

  # sensor keep-out
  set sensor [lindex [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sensor_master ? $inst : [continue]}}] 0]
  if {$sensor eq ""} {
    result "sensor" 0 "no $sensor_master"
  } else {
    set sensor_box [box_microns [$sensor getBBox]]
    lassign $sensor_box sx0 sy0 sx1 sy1
    set off_centre [expr {hypot(($sx0 + $sx1) / 2 - $centre_x, ($sy0 + $sy1) / 2 - $centre_y)}]
    result "sensor at spine centre" [expr {$off_centre < 1.0}] [format "%.2f um off" $off_centre]
    set keepout [list [expr {$sx0 - $sensor_keepout}] [expr {$sy0 - $sensor_keepout}] \
      [expr {$sx1 + $sensor_keepout}] [expr {$sy1 + $sensor_keepout}]]
    set intruders [lmap inst $cells {expr {[overlaps [box_microns [$inst getBBox]] $keepout] ? [$inst getName] : [continue]}}]
    result "sensor keep-out cells" [expr {[llength $intruders] == 0}] "[llength $intruders] within $sensor_keepout um [lrange $intruders 0 2]"
    set hard 0
    foreach blockage [$block getBlockages] {
      set box [box_microns [$blockage getBBox]]
      if {![$blockage isSoft] && [lmap v $box {format %.3f $v}] eq [lmap v $keepout {format %.3f $v}]} {
        set hard 1
      }
    }
    result "sensor placement blockage" $hard "$sensor_keepout um around the sensor"
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[lmap v [box_microns $box] {format %.3f $v}] eq [lmap v $sensor_box {format %.3f $v}]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set open [lmap layer $sensor_route_layers {expr {$layer in $blocked ? [continue] : $layer}}]
    result "sensor routing blockages" [expr {[llength $open] == 0}] "blocked [lsort $blocked], open $open"
  }

  # spine SRAMs and edge pins
  set north_half [lmap inst $macros {expr {[[$inst getMaster] getName] eq $trie_master && [lindex [box_microns [$inst getBBox]] 1] > $centre_y ? $inst : [continue]}}]
  result "trie SRAMs in the north half" [expr {[llength $north_half] == 6}] "[llength $north_half] of 6"
  set bitmap [lindex [lmap inst $macros {expr {[[$inst getMaster] getName] eq $bitmap_master ? $inst : [continue]}}] 0]
  set bitmap_ok [expr {$bitmap ne "" && [lindex [box_microns [$bitmap getBBox]] 3] < $centre_y
    && [lindex [box_microns [$bitmap getBBox]] 0] < $centre_x + 60 && [lindex [box_microns [$bitmap getBBox]] 2] > $centre_x - 60}]
  result "bitmap SRAM at the south centre" $bitmap_ok ""
  foreach {pattern edge} {req_* north res_* south apb_* west} {
    set bad {}
    foreach port [ports_like $pattern] {
      lassign [pin_of $port] layer x y
      set near_centre [expr {$edge eq "west" || abs($x - $centre_x) < 60}]
      if {[edge_of $port] ne $edge || !$near_centre} {
        lappend bad $port
      }
    }
    result "$pattern pins on the $edge edge" [expr {[llength $bad] == 0}] "[llength $bad] elsewhere [lrange $bad 0 2]"
  }
}

if {$misses > 0} {
  puts "check_floorplan: $level misses $misses targets"
  exit 1
}
puts "check_floorplan: $level meets every target"
