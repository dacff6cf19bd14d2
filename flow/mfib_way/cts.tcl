set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 3_place {SS FF}
free_scan_inputs

# Clock wires are estimated with the values of M5, which has about a third
# of the resistance that the platform assumes for clock nets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# channels and band
# The channels are the x spans free of SRAMs. The band lies between the
# north row's lower edge and the south row's upper edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set srams [instances_of $sram_master]

set spans {}
foreach inst $srams {
  lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set channels {}
set free_from [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low > $free_from} {
    lappend channels [list $free_from $low]
  }
  set free_from [expr {max($free_from, $high)}]
}
if {[$core xMax] > $free_from} {
  lappend channels [list $free_from [$core xMax]]
}

set north_edge [$core yMax]
set south_edge [$core yMin]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  } else {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  }
}
set tolerance [dbu 0.1]

# read-pin corners
# The read pins nearest the band leave each SRAM where its pin edge meets
# the band, and the router ran out of tracks there, up to 8 um into the
# band. Cells are pushed out of that part of the band at each such corner
# by one legalization under a placement blockage. The blockage is then
# removed, because the end caps of the channel rows stand under it.
set keep_out_x [dbu 3.0]
set keep_out_y [dbu 8.0]
set corners {}
foreach inst $srams {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  if {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])} {
    set edge_x [$box xMin]
  } else {
    set edge_x [$box xMax]
  }
  if {[$box yMin] > $middle} {
    set low_y [expr {[$box yMin] - $keep_out_y}]
    set high_y [$box yMin]
  } else {
    set low_y [$box yMax]
    set high_y [expr {[$box yMax] + $keep_out_y}]
  }
  lappend corners [odb::dbBlockage_create $block \
    [expr {$edge_x - $keep_out_x}] $low_y [expr {$edge_x + $keep_out_x}] $high_y]
}
detailed_placement
foreach corner $corners {
  odb::dbBlockage_destroy $corner
}

# channel feeds
# A net with loads up the channels of more than one channel, such as an
# SRAM address bit, is split into one buffer per channel. Each buffer
# stands in the band below its loads, at the height of the driver. Repair
# would otherwise string its buffers along the far ends, from one channel
# to the next over the SRAMs, where no horizontal layer can run. The feeds
# and their nets are kept as built, because repair rebuilds them in the
# same way.
set feeds 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set groups {}
  set group_x {}
  set clock_pins [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getName] in {CLK clk} ? 1 : 0}
  }]
  if {1 in $clock_pins} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y >= $south_edge && $y <= $north_edge} {
      continue
    }
    foreach channel $channels {
      lassign $channel low high
      if {$x >= $low - $tolerance && $x <= $high + $tolerance} {
        dict lappend groups $channel [sta::find_pin [$iterm getName]]
        dict lappend group_x $channel $x
        break
      }
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_y [lindex [$driver getAvgXY] 2]
  } else {
    set driver_y [[[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox] yMin]
  }
  set y [microns [expr {min(max($driver_y, $south_edge), $north_edge)}]]
  set load_x [dict map {channel xs} $group_x {
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
  }]
  dict for {channel pins} $groups {
    set x [microns [dict get $load_x $channel]]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
      -location [list $x $y] -buffer_name channel_feed -net_name channel_feed]
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set_dont_touch $buffer
    set_dont_touch [get_full_name $output]
    incr feeds
  }
}
puts "cts: $feeds channel feeds"
detailed_placement

# port buffers
# Every input that switches meets a buffer ahead of any logic or register.
# Placement left most of them bare, and buffer_ports would skip the scan
# inputs, which are held by case analysis here. The buffers are kept as
# placed, or repair would take them out again.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  set pins [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]
  if {[llength [lsearch -all -inline -not -regexp $masters {^(BUF|HB)}]] == 0 || "CLK" in $pins} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -location [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr port_buffers
}
puts "cts: $port_buffers port buffers"
detailed_placement

# Placement leaves long nets unbuffered. The scan enable is held by case
# analysis here and must be buffered all the same, since shift mode uses it.
repair_design {*}[router_options repair_design]

# sram branches
# The SRAM clock pins sit at the far ends of the channels, 85 um from the
# band, and the tree builder too would join the ends of neighbouring
# channels over the SRAMs. Each channel end gets a buffer of its own in the
# band at the channel's mouth, so that the builder sees one sink in the
# band and balances the branch behind it.
set branches {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set side [expr {[$pin_box yMin] > $middle ? "north" : "south"}]
  foreach channel $channels {
    lassign $channel low high
    if {$pin_x >= $low - $tolerance && $pin_x <= $high + $tolerance} {
      dict lappend branches [list $low $high $side] [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    }
  }
}

set inset 2.0
dict for {key pins} $branches {
  lassign $key low high side
  set x [microns [expr {($low + $high) / 2}]]
  if {$side eq "north"} {
    set y [expr {[microns $north_edge] - $inset}]
  } else {
    set y [expr {[microns $south_edge] + $inset}]
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
  puts [format "cts: SRAM branch at %.1f %.1f drives %d clock pins" $x $y [llength $pins]]
}
detailed_placement

# register tree
# About 2,600 scan flip-flops, 14 clock gates and the SRAM branches, from
# the clk pin in the band. Leaves of BUFx6f drive up to 20 pins within 30 um.
# The bound on skew comes with the router's own options.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr half \
  {*}[router_options cts]

# budgets after the tree
# The port delays now count from the registers' mean clock arrival, which
# the constraints measure once the tree is built.
set ::clock_tree_built 1
foreach file $::env(SDC_FILE) {
  read_constraints $file
}
free_scan_inputs
estimate_parasitics -placement

check_sram_clocks $sram_master 25
report_clock_skew -digits 1

# repair at both corners
# The hold buffers of the platform (HB*) are barred with the other weak
# cells, and freed here because they give most delay for their area. The
# SRAM inputs ask 50 ps of hold at every corner.
unset_dont_use [get_lib_cells HB*]
repair_timing -setup -setup_margin 15
# The port paths are repaired to 5 ps over their budgets, the rest to 15 ps
# (constraints/mfib_way_hold_repair.sdc gives the reason).
read_constraints $repair_sdc
repair_timing -hold -hold_margin 15 -max_buffer_percent 60
foreach file $::env(SDC_FILE) {
  read_constraints $file
}
free_scan_inputs
detailed_placement
check_placement

save_stage 4_cts
