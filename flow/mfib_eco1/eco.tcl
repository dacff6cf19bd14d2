set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/eco.tcl
source $flow_dir/mfib/setup.tcl

# The ECO starts from the routed and filled top of release 1.1, which make
# rebuilds, and writes the route stage of its own results folder, so that
# the top's final stage reads it unchanged.
set start $::env(ECO_START)
set ::clock_tree_built 1
read_libraries {SS FF}
read_db $start
foreach file $::env(SDC_FILE) {
  read_constraints $file
}
source $platform_dir/setRC.tcl
apply_dont_use
apply_routing_layers
free_scan_inputs_by_clock $scan_in_clocks
set block [ord::get_db_block]
set cell_log [open $reports_dir/eco_cells.txt w]

# objects by query
# Each register is found by its name in the netlist, and a query that
# finds none, or more than the one expected, stops the stage.
proc eco_register {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco: [llength $cells] registers match $pattern, not one"
  }
  return [sta::sta_to_db_inst $cells]
}

proc eco_output_net {pattern} {
  set net [[[eco_register $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: the output of $pattern drives no net"
  }
  return $net
}

proc eco_input_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] has no net at D"
  }
  return $net
}

set match_register [eco_register {u_tag_shift.g_stage[2].g_check.rpf_match*}]
set rpf_register [eco_register {u_result.priority_rpf*}]
set bitmap_register [eco_register {u_result.priority_bitmap*}]
set interface_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend interface_nets [eco_output_net "u_request.request_rpf_iif\[$bit\]*"]
}

# The flag registers drive their complements (QN), and the gates below are
# drawn for those.
set sg_hit_low [eco_output_net {u_way_merge.sg_hit*}]
set star_hit_low [eco_output_net {u_way_merge.star_hit*}]
set sg_err_low [eco_output_net {u_way_merge.sg_err*}]
set star_err_low [eco_output_net {u_way_merge.star_err*}]
set range_err_low [eco_output_net {u_trie.range_err*}]
set match_input [eco_input_net $match_register]
set rpf_input [eco_input_net $rpf_register]
set bitmap_input [eco_input_net $bitmap_register]

# logic difference
# No-route term: the request interface is zero when all eight complements
# are high, and the first match register takes its old input only when it
# is not. Displaced-result term: with the complements of the flags,
#   not_displaced = sg_hit | ~sg_err & (star_hit | ~star_err & ~range_err)
# in four NAND2 gates, and each priority register takes its old input only
# when the result is not displaced.
set gates [list \
  eco_no_route_low AND4x1 [list A [lindex $interface_nets 0] B [lindex $interface_nets 1] \
    C [lindex $interface_nets 2] D [lindex $interface_nets 3]] \
  eco_no_route_high AND4x1 [list A [lindex $interface_nets 4] B [lindex $interface_nets 5] \
    C [lindex $interface_nets 6] D [lindex $interface_nets 7]] \
  eco_interface_set NAND2x1 {A eco_no_route_low B eco_no_route_high} \
  eco_match AND2x2 [list A $match_input B eco_interface_set] \
  eco_later_error NAND2x1 [list A $star_err_low B $range_err_low] \
  eco_star_kept NAND2x1 [list A $star_hit_low B eco_later_error] \
  eco_sg_kept NAND2x1 [list A $sg_err_low B eco_star_kept] \
  eco_not_displaced NAND2x1 [list A $sg_hit_low B eco_sg_kept] \
  eco_priority_rpf AND2x2 [list A $rpf_input B eco_not_displaced] \
  eco_priority_bitmap AND2x2 [list A $bitmap_input B eco_not_displaced]]
set loads [list $match_register eco_match $rpf_register eco_priority_rpf $bitmap_register eco_priority_bitmap]

# Incremental global routing starts before the netlist changes, so that it
# sees every net that the change touches.
global_route -start_incremental

# new cells and nets
# Each gate drives the net named in the list, and the cell takes that name
# with _gate added, since a netlist can't give a cell and a net one name.
# The new cells are of the LVT flavour, like most of the spine's logic.
set names {}
foreach {name kind pins} $gates {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "eco: no master ${kind}_ASAP7_75t_L"
  }
  if {[$block findInst ${name}_gate] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "eco: $name is already in the design"
  }
  set inst [odb::dbInst_create $block $master ${name}_gate]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  lappend names $name
}
foreach {name kind pins} $gates {
  set inst [$block findInst ${name}_gate]
  foreach {pin source} $pins {
    if {$source in $names} {
      set source [$block findNet $source]
    }
    [$inst findITerm $pin] connect $source
  }
}
foreach {register gate} $loads {
  set iterm [$register findITerm D]
  $iterm disconnect
  $iterm connect [$block findNet $gate]
}

# free sites
# A site is free when only fill or decap covers it. Rows are indexed by
# their lower edge, and every placed cell but fill, every macro, placement
# blockage and layer obstruction takes its span in each row that it crosses.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] x y
  dict lappend rows $y [list [$box xMin] [$box xMax] $x [$row getOrient]]
}
set row_edges [lsort -integer [dict keys $rows]]

proc take_span {xl yl xh yh} {
  global occupied row_edges row_height
  foreach y $row_edges {
    if {$y < $yh && $y + $row_height > $yl} {
      dict lappend occupied $y [list $xl $xh]
    }
  }
}

# The cells about to be placed take no span.
proc scan_rows {moving} {
  global block occupied spacers
  set occupied [dict create]
  set spacers [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || $inst in $moving} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend spacers [$box yMin] $inst
    } else {
      take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The free span nearest a point, within 20 um of its row, as {x y orient}.
proc nearest_free_site {width target_x target_y} {
  global rows row_edges row_height occupied site_width
  set reach [dbu 20.0]
  set best {}
  set best_cost {}
  foreach y $row_edges {
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$dy > $reach} {
      continue
    }
    set busy [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    foreach row [dict get $rows $y] {
      lassign $row row_start row_end origin orient
      set cursor $row_start
      foreach span [concat $busy [list [list $row_end $row_end]]] {
        lassign $span busy_start busy_end
        if {$busy_end <= $cursor} {
          continue
        }
        set gap_end [expr {min($busy_start, $row_end)}]
        set x [expr {max($cursor, min($gap_end - $width, $target_x - $width / 2))}]
        set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
        if {$x + $width <= $gap_end} {
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
        set cursor [expr {max($cursor, $busy_end)}]
        if {$cursor >= $row_end} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site within 20 um of ([microns $target_x], [microns $target_y])"
  }
  return $best
}

# Each cell goes to the free span nearest the mean of the other cells on its
# nets, in the order given, so that a gate that feeds another is placed
# first. The fill and decap under it are removed, every other cell stays
# where it is, and the gaps take plain fillers before routing, since decap
# placed after it can break spacing to the wires. The supplies are then
# connected.
proc place_in_free_sites {insts} {
  global block occupied spacers cell_log
  scan_rows $insts
  set removed 0
  foreach inst $insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced] && $neighbour ni $insts} {
          set box [$neighbour getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "eco: [$inst getName] has no placed neighbour"
    }
    set width [[$inst getMaster] getWidth]
    lassign [nearest_free_site $width [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    set insts [lsearch -all -inline -not -exact $insts $inst]
    puts $cell_log [format "added %s %s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y] $orient]

    set kept {}
    foreach spacer [expr {[dict exists $spacers $y] ? [dict get $spacers $y] : {}}] {
      set box [$spacer getBBox]
      if {[$box xMin] < $x + $width && [$box xMax] > $x} {
        puts $cell_log "removed fill [$spacer getName] [[$spacer getMaster] getName]"
        odb::dbInst_destroy $spacer
        incr removed
      } else {
        lappend kept $spacer
      }
    }
    dict set spacers $y $kept
  }

  set fill {}
  foreach vt {R L SL} {
    foreach size {FILLER FILLERxp5} {
      lappend fill ${size}_ASAP7_75t_$vt
    }
  }
  set count [llength [$block getInsts]]
  filler_placement $fill
  puts $cell_log "added [expr {[llength [$block getInsts]] - $count}] plain fillers in the gaps"
  global_connect
  return $removed
}

# The worst slack of each corner and side that misses, as {scene side ps}.
proc timing_misses {} {
  set misses {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      if {$worst < 0} {
        lappend misses [list [$scene name] $side $worst]
      }
    }
  }
  return $misses
}

# placement
set new_cells [lmap name $names {$block findInst ${name}_gate}]
set removed [place_in_free_sites $new_cells]

# routing
# Only the nets of the new cells lose their wires and are routed again,
# with every other cell held in place.
eco_place_and_route [lmap inst $new_cells {$inst getName}] {} $reports_dir/eco_drc.rpt
eco_extract $results_dir/5_route.spef

# repair
# The routed change is timed at both corners. Each endpoint that misses hold
# gets a delay cell in front of it, placed and routed as the new cells were,
# for at most four rounds. The rows hold no room but fill, so the router's
# own hold repair, which looks for empty sites, can't serve here. A setup
# miss stops the stage, since the cones had more than 180 ps of setup slack
# on release 1.1 and sizing would move held cells.
set delay_cell HB4xp67_ASAP7_75t_L
set repaired {}
set round 0
while {1} {
  set misses [timing_misses]
  if {[lsearch -index 1 $misses max] >= 0} {
    report_checks -path_delay max -digits 1
    error "eco: setup misses after the ECO ($misses)"
  }
  if {[llength $misses] == 0} {
    break
  }
  if {[incr round] > 4} {
    error "eco: hold still misses after four rounds of repair ($misses)"
  }
  puts "eco: hold misses after the ECO ($misses), repair round $round"
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      error "eco: hold misses at port [get_full_name $pin], which no delay cell can mend"
    }
    lappend endpoints [get_full_name $pin]
  }
  set added {}
  foreach pin [lsort -unique $endpoints] {
    set name eco_hold_${round}_[llength $added]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net]
    lappend added [sta::sta_to_db_inst $buffer]
    puts $cell_log "hold: $name before $pin"
  }
  global_route -start_incremental
  incr removed [place_in_free_sites $added]
  eco_place_and_route [lmap inst $added {$inst getName}] {} $reports_dir/eco_repair_drc.rpt
  eco_extract $results_dir/5_route.spef
  set repaired [concat $repaired $added]
}
puts $cell_log "repair: [llength $repaired] cells added for hold in $round rounds, none resized"
close $cell_log
write_timing_summary 5_route
save_stage 5_route
puts "eco: [expr {[llength $names] + [llength $repaired]}] cells added ([llength $repaired] by repair),\
  $removed fill and decap cells removed"
