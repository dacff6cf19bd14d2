# scan_chains, set by the level's place script, maps each clock port to the
# scan port bits of its chains.
set block [ord::get_db_block]
set max_chain_length 700
set scan_enable_fanout 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a flip-flop, through buffers and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found behind [$inst getName]"
}

# clock gate behind a flip-flop, through buffers, or the clock port when
# none stands between
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock gate or port found behind [$inst getName]"
}

# Items are ordered along horizontal bands, east and west in turn. N items
# over W x H in bands of height h need about W H / h of wire along the bands
# and N h / 3 across them, which is least at h = sqrt(3 W H / N).
proc serpentine {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $points]))}]

  set keys {}
  foreach point $points {
    lassign $point item x y
    set row [expr {int(($y - $y0) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keys [list $row $along $item]
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 $keys]]
  return [lmap key $keys {lindex $key 2}]
}

# removes a net that feeds nothing, with the buffers and ties behind it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0
         && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer $inst] && ![string match TIE* $master]} {
      break
    }
    set upstream [expr {[is_buffer $inst] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc falling_edge {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

# flip-flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_domain $inst] $inst
  }
}
foreach domain [dict keys $domains] {
  if {![dict exists $scan_chains $domain]} {
    error "scan: flip-flops on $domain, which has no chains"
  }
}

proc register_of {inst} {
  regsub {\$_.*$} [$inst getName] "" register
  return $register
}

proc distance {inst point} {
  lassign [centre $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# The flip-flops behind one clock gate are stitched together before the
# chain moves on to the next gate. A link from one gate's flip-flops to
# another's joins branches that part near the root of the tree, and the
# derates on both branches then cost more hold than the bare link gives. The
# gates are taken in serpentine order of their centres, and each group is
# walked from the end nearer the last flip-flop of the group before.
proc gate_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [clock_gate $inst] $inst
  }
  set centres {}
  dict for {gate members} $groups {
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    set ys [lmap inst $members {lindex [centre $inst] 1}]
    lappend centres [list $gate [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  foreach gate [serpentine $centres] {
    set walk [serpentine [lmap inst [dict get $groups $gate] {list $inst {*}[centre $inst]}]]
    if {[llength $order] > 0} {
      set last [centre [lindex $order end]]
      if {[distance [lindex $walk end] $last] < [distance [lindex $walk 0] $last]} {
        set walk [lreverse $walk]
      }
    }
    lappend order {*}$walk
  }
  return $order
}

# chain order
# A synchronizer's first stage is kept just ahead of its own second stage,
# so that its output feeds no other flip-flop and no chain ends on it. Each
# chain then ends at whichever of its ends lies nearer its scan_out pin,
# because scan_out is timed in functional mode and scan_in is held.
set chains {}
dict for {domain bits} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "scan: no flip-flops on $domain"
  }
  set order [gate_order [dict get $domains $domain]]

  set first_stages {}
  foreach inst $order {
    if {[regexp {(^|\.)u_sync[^.]*\.stage1} [register_of $inst]]} {
      dict set first_stages [register_of $inst] $inst
    }
  }
  set units {}
  foreach inst $order {
    set register [register_of $inst]
    regsub {\.stage2} $register .stage1 partner
    if {[dict exists $first_stages $register]} {
      continue
    } elseif {$partner ne $register && [dict exists $first_stages $partner]} {
      lappend units [list [dict get $first_stages $partner] $inst]
    } else {
      lappend units [list $inst]
    }
  }
  set flops [llength [concat {*}$units]]
  if {$flops != [llength $order]} {
    error "scan: a synchronizer's first stage on $domain has no second stage beside it"
  }

  # A falling-edge flip-flop behind a rising-edge one would take the same bit
  # in the same shift cycle, so the falling-edge flip-flops lead the domain.
  set falling_units {}
  set rising_units {}
  foreach unit $units {
    set edges [lsort -unique [lmap inst $unit {falling_edge $inst}]]
    if {[llength $edges] > 1} {
      error "scan: a synchronizer on $domain has flip-flops on both clock edges"
    } elseif {$edges} {
      lappend falling_units $unit
    } else {
      lappend rising_units $unit
    }
  }
  set units [concat $falling_units $rising_units]

  set count [llength $bits]
  set index 0
  foreach bit $bits {
    set target [expr {int(ceil(double($flops) / $count))}]
    set first_unit $index
    set chain {}
    while {$index < [llength $units] && [llength $chain] < $target} {
      lappend chain {*}[lindex $units $index]
      incr index
    }
    if {[llength $chain] == 0 || [llength $chain] > $max_chain_length} {
      error "scan: chain $bit on $domain would hold [llength $chain] flip-flops"
    }

    # In a chain that holds both edges only the rising-edge part may turn
    # round, so that the falling-edge part stays at the scan_in end.
    set fixed {}
    set turning {}
    foreach unit [lrange $units $first_unit [expr {$index - 1}]] {
      if {[falling_edge [lindex $unit 0]]} {
        lappend fixed $unit
      } else {
        lappend turning $unit
      }
    }
    if {[llength $turning] == 0} {
      set turning $fixed
      set fixed {}
    }
    set pin [[$block findBTerm "scan_out\[$bit\]"] getBBox]
    set point [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[distance [lindex $turning 0 0] $point] < [distance [lindex $chain end] $point]} {
      set turning [lreverse $turning]
    }
    set chain [concat {*}$fixed {*}$turning]
    dict set chains $bit [list $domain $chain]
    set flops [expr {$flops - [llength $chain]}]
    incr count -1
  }
}

# links
# A link that has to cross an SRAM column or a gap between bands would load
# its flip-flop's functional net with a long wire, so a link over 20 um
# starts with a buffer beside the flip-flop. A synchronizer's first stage
# gets none, so that it still feeds its second stage alone.
set long_link [dbu 20.0]
set link 0
set link_buffers 0
dict for {bit entry} $chains {
  lassign $entry domain chain
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set wire 0
  set last {}
  set synchronizing 0
  foreach inst $chain {
    set output [$inst findITerm QN]
    set here [centre $inst]
    if {$last ne ""} {
      set step [distance $inst $last]
      set wire [expr {$wire + $step}]
      if {$step > $long_link && !$synchronizing} {
        set net [odb::dbNet_create $block scan_link_[incr link]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_link_buffer_$link]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        place_at $buffer {*}$last
        set previous $net
        incr link_buffers
      }
    }
    set last $here
    set synchronizing [regexp {(^|\.)u_sync[^.]*\.stage1} [register_of $inst]]

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[incr link]]
      $output connect $previous
    }
  }

  # The RTL ties each scan output low. The tie's buffer goes, and a buffer
  # from the last flip-flop drives the port.
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set driver [net_driver $port_net]
  if {[llength [$port_net getITerms]] > 1} {
    error "scan: scan_out\[$bit\] feeds logic"
  }
  if {$driver ne ""} {
    set old [$driver getInst]
    set upstream [expr {[is_buffer $old] ? [[$old findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $old
    remove_unloaded $upstream
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$bit]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  place_at $buffer {*}[centre [lindex $chain end]]
  set falling [llength [lsearch -all [lmap inst $chain {falling_edge $inst}] 1]]
  puts [format "scan: chain %s on %s, %d flip-flops, %d of them on the falling edge, %.0f um between them" \
    $bit $domain [llength $chain] $falling [microns $wire]]
}
puts "scan: $link_buffers links over [microns $long_link] um buffered"

# scan enable tree
# The tree that placement repair built from buffers and pairs of inverters
# is rebuilt by location, at most 16 loads a buffer, BUFx4f at the
# flip-flops and BUFx12f above.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set old_buffers {}
set pending [list $scan_enable 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set leaves $loads
set level 0
set tree_buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
  set order [serpentine [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set groups [expr {int(ceil(double([llength $order]) / $scan_enable_fanout))}]
  set next {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $order [expr {$group * [llength $order] / $groups}] \
      [expr {($group + 1) * [llength $order] / $groups - 1}]]
    set name scan_en_${level}_$group
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    place_at $buffer [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    lappend next [$buffer findITerm A]
    incr tree_buffers
  }
  set loads $next
  incr level
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
puts "scan: scan_en tree of $tree_buffers buffers in $level levels for [llength $leaves] loads, [llength $old_buffers] cells removed"

global_connect

# chain order for the shift test
set file [open $results_dir/scan_chains.txt w]
dict for {bit entry} $chains {
  lassign $entry domain chain
  puts $file "chain $bit $domain [llength $chain]"
  foreach inst $chain {
    puts $file "  [$inst getName]"
  }
}
close $file
