# Spare cells
# A group of spare cells is a small block of combinational LVT cells from
# those that the flow allows (no *xp* cell), with its own two tie cells. A
# later change of function by metal only takes its gates from these groups.
# Every input is tied, low for the inverters, buffers, NAND and NOR gates and
# high for the rest, and every output is left open. There are no spare
# flip-flops: a change that needs state also changes the clock tree and the
# scan chains, which metal alone cannot do. Spares join no scan chain and no
# clock tree. Each cell is fixed and marked do-not-touch, so that no later
# placement or repair moves, sizes or removes it, and its tie nets are kept
# as they are.
#
# Names: group N holds spare_gNN_KIND cells, whose inputs hang on the nets
# spare_gNN_lo and spare_gNN_hi of the tie cells spare_gNN_tielo and
# spare_gNN_tiehi.

# kind, master and the tie of its inputs
set spare_kinds {
  inv2  INVx2_ASAP7_75t_L   lo
  inv4  INVx4_ASAP7_75t_L   lo
  buf2  BUFx2_ASAP7_75t_L   lo
  buf4  BUFx4_ASAP7_75t_L   lo
  nand2 NAND2x1_ASAP7_75t_L lo
  nor2  NOR2x1_ASAP7_75t_L  lo
  nand3 NAND3x1_ASAP7_75t_L lo
  nor3  NOR3x1_ASAP7_75t_L  lo
  and2  AND2x2_ASAP7_75t_L  hi
  or2   OR2x2_ASAP7_75t_L   hi
  and4  AND4x1_ASAP7_75t_L  hi
  xor2  XOR2x1_ASAP7_75t_L  hi
  xnor2 XNOR2x1_ASAP7_75t_L hi
  aoi22 AOI22x1_ASAP7_75t_L hi
  oai22 OAI22x1_ASAP7_75t_L hi
  ao22  AO22x1_ASAP7_75t_L  hi
}
set spare_ties {tielo TIELOx1_ASAP7_75t_L lo tiehi TIEHIx1_ASAP7_75t_L hi}
# rows that a group spans
set spare_rows 3

proc spare_masters {} {
  global spare_kinds spare_ties
  set masters {}
  foreach {kind name tie} [concat $spare_kinds $spare_ties] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $kind $master $tie
  }
  return $masters
}

# the cells of a group, dealt to its rows, widest first, each to the row
# that is then shortest: a list of rows, each a list of kind and master
proc spare_rows_of {} {
  global spare_rows
  set items [lsort -decreasing -real -index 2 [lmap {kind master tie} [spare_masters] {
    list $kind $master [$master getWidth]
  }]]
  set rows {}
  set widths {}
  for {set i 0} {$i < $spare_rows} {incr i} {
    lappend rows {}
    lappend widths 0
  }
  foreach item $items {
    set shortest 0
    for {set i 1} {$i < $spare_rows} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $shortest]} {
        set shortest $i
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list [lrange $item 0 1]]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $item 2]}]
  }
  return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# Boxes in database units that a group may not overlap: blocks and fixed
# cells, with their halos, and hard placement blockages, near a point.
proc spare_obstacles {x y reach} {
  set block [ord::get_db_block]
  set boxes {}
  set x0 [expr {$x - $reach}]
  set x1 [expr {$x + $reach}]
  set y0 [expr {$y - $reach}]
  set y1 [expr {$y + $reach}]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {![[$inst getMaster] isBlock] && $status ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set bx0 [expr {$bx0 - [$halo xMin]}]
      set by0 [expr {$by0 - [$halo yMin]}]
      set bx1 [expr {$bx1 + [$halo xMax]}]
      set by1 [expr {$by1 + [$halo yMax]}]
    }
    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
      lappend boxes [list $bx0 $by0 $bx1 $by1]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# rows by their lower edge, in database units
proc spare_row_table {} {
  set table {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend table [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $table
}

# the orientation of the row at height y that holds x0 to x1, or "" if none
proc spare_row_at {table y x0 x1} {
  if {![dict exists $table $y]} {
    return ""
  }
  foreach span [dict get $table $y] {
    lassign $span rx0 rx1 orient
    if {$x0 >= $rx0 && $x1 <= $rx1} {
      return $orient
    }
  }
  return ""
}

# Creates group INDEX as near as it fits to the point X, Y (microns), and
# returns the centre of its cells in microns. Status is FIXED; PLACEMENT is
# "before" where global placement is still to come, which then places
# around it, and "after" where the group pushes placed cells aside at the
# detailed placement that follows.
proc spare_group {index x y {dry 0}} {
  global site
  set block [ord::get_db_block]
  lassign [site_size $site] site_width row_height
  set site_dbu [dbu $site_width]
  set row_dbu [dbu $row_height]
  lassign [spare_rows_of] rows width
  set width [expr {int(ceil($width / double($site_dbu))) * $site_dbu}]
  set height [expr {[llength $rows] * $row_dbu}]
  set row_table [spare_row_table]
  set ys [lsort -integer [dict keys $row_table]]
  set y_origin [lindex $ys 0]
  set x_origin [tcl::mathfunc::min {*}[lmap row_y $ys {lindex [dict get $row_table $row_y] 0 0}]]
  set obstacles [spare_obstacles [dbu $x] [dbu $y] [dbu 40.0]]

  # origins nearest to the point first, within 30 um
  set cx [expr {[dbu $x] - $width / 2}]
  set cy [expr {[dbu $y] - $height / 2}]
  set candidates {}
  for {set dy -110} {$dy <= 110} {incr dy} {
    set oy [expr {$y_origin + (($cy - $y_origin) / $row_dbu + $dy) * $row_dbu}]
    for {set dx -55} {$dx <= 55} {incr dx} {
      set ox [expr {$x_origin + (($cx - $x_origin) / $site_dbu + $dx * 10) * $site_dbu}]
      lappend candidates [list [expr {abs($ox - $cx) + abs($oy - $cy)}] $ox $oy]
    }
  }
  set found {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance ox oy
    set fits 1
    set orients {}
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set orient [spare_row_at $row_table [expr {$oy + $r * $row_dbu}] $ox [expr {$ox + $width}]]
      if {$orient eq ""} {
        set fits 0
        break
      }
      lappend orients $orient
    }
    if {!$fits} {
      continue
    }
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $ox + $width && $ox < $bx1 && $by0 < $oy + $height && $oy < $by1} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set found [list $ox $oy $orients]
      break
    }
  }
  if {$found eq ""} {
    error [format "spares: no room for group %d within 30 um of (%.1f, %.1f)" $index $x $y]
  }
  lassign $found ox oy orients
  if {$dry} {
    return [list [microns [expr {$ox + $width / 2}]] [microns [expr {$oy + $height / 2}]]]
  }

  set prefix [format "spare_g%02d" $index]
  set nets [dict create]
  foreach tie {lo hi} {
    dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
  }
  set masters [spare_masters]
  for {set r 0} {$r < [llength $rows]} {incr r} {
    set px $ox
    foreach item [lindex $rows $r] {
      lassign $item kind master
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [lindex $orients $r]
      $inst setLocation $px [expr {$oy + $r * $row_dbu}]
      $inst setPlacementStatus FIRM
      set tie [lindex [lmap {k m t} $masters {expr {$k eq $kind ? $t : [continue]}}] 0]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[string match TIE* [$master getName]]} {
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect [dict get $nets $tie]
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $nets $tie]
        }
      }
      $inst setDoNotTouch 1
      set px [expr {$px + [$master getWidth]}]
    }
  }
  foreach tie {lo hi} {
    [dict get $nets $tie] setDoNotTouch 1
  }
  return [list [microns [expr {$ox + $width / 2}]] [microns [expr {$oy + $height / 2}]]]
}

# the centre of each spare group, from its cells: a dict of group name to
# its centre in microns
proc spare_group_centres {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] all group]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend sums $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set centres [dict create]
  dict for {group boxes} $sums {
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    dict set centres $group [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
  }
  return $centres
}

# the flip-flops of the level, as a list of name, x and y (microns, the
# cell's centre); blocks and clock gates are left out
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      set box [$inst getBBox]
      lappend registers [list [string map {\\ ""} [$inst getName]] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $registers
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy cover: while a point is farther than RADIUS from every centre, a
# group goes to the candidate point that is within RADIUS of the most such
# points. Returns the centres, CENTRES with the new ones.
proc spare_cover {points candidates radius centres first} {
  set index $first
  set widened 0
  while 1 {
    set open [lmap p $points {
      set near 0
      foreach c $centres {
        if {[spare_distance $p $c] <= $radius} {
          set near 1
          break
        }
      }
      expr {$near ? [continue] : $p}
    }]
    if {[llength $open] == 0} {
      return $centres
    }
    set best {}
    set best_count 0
    foreach c $candidates {
      set count 0
      foreach p $open {
        if {[spare_distance $p $c] <= $radius} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $c
        set best_count $count
      }
    }
    # A register that stands apart from every candidate left becomes a
    # candidate itself, once.
    if {$best_count == 0 && !$widened} {
      set candidates [concat $candidates $open]
      set widened 1
      continue
    }
    if {$best_count == 0} {
      error "spares: [llength $open] points have no candidate within $radius um, first at ([join [lindex $open 0] {, }])"
    }
    # A candidate whose group must stand off it (in a keep-out, say) and
    # then reaches no open point is dropped.
    set centre [spare_group $index {*}$best 1]
    set covered [llength [lmap p $open {expr {[spare_distance $p $centre] <= $radius ? 1 : [continue]}}]]
    if {$covered == 0} {
      set candidates [lsearch -all -inline -not -exact $candidates $best]
      continue
    }
    set centre [spare_group $index {*}$best]
    puts [format "spares: group %d at (%.2f, %.2f) for %d registers" $index {*}$centre $covered]
    lappend centres $centre
    incr index
  }
}

# reach of the groups: the register farthest from its nearest group, over
# REGISTERS (name x y), as the distance and the name
proc spare_reach {registers centres} {
  set worst {-1 ""}
  foreach register $registers {
    lassign $register name x y
    set nearest [tcl::mathfunc::min {*}[lmap c $centres {spare_distance [list $x $y] $c}]]
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $name]
    }
  }
  return $worst
}
