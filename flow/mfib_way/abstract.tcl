set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

# The top is built on the routed way; an early check of the top may take
# views of the placed way instead.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$results_dir/views"}]
open_stage $stage

# supply pins
# The top's M8 straps cross the way every 6 um for each net, VDD centred 1 um
# and VSS 4 um above the way's bottom edge, and each drops a via stack onto
# the M5 straps of its net. The drop analysis at the top draws a block's
# current at one point of each pin rectangle, so a strap written whole took
# its current at its middle and ends, through a few stacks. Each strap is
# therefore written as pieces that meet halfway between landings, one
# landing to a piece, and the short end pins that lie on the strap are left
# out.
set landing_pitch [dbu 6.0]
set first_landing [dict create VDD [dbu 1.0] VSS [dbu 4.0]]
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer M5]

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  set other_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $strap_layer} {
        lappend straps $shape
      } else {
        lappend other_shapes $shape
      }
    }
    odb::dbBPin_destroy $bpin
  }

  set pieces {}
  foreach strap $straps {
    lassign $strap layer x0 y0 x1 y1
    set covered 0
    foreach other $straps {
      lassign $other - ox0 oy0 ox1 oy1
      if {$other ne $strap && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set landings {}
    for {set y [dict get $first_landing $net_name]} {$y <= $y1} {incr y $landing_pitch} {
      if {$y >= $y0} {
        lappend landings $y
      }
    }
    set start $y0
    foreach lower [lrange $landings 0 end-1] upper [lrange $landings 1 end] {
      set cut [expr {($lower + $upper) / 2}]
      lappend pieces [list $layer $x0 $start $x1 $cut]
      set start $cut
    }
    lappend pieces [list $layer $x0 $start $x1 $y1]
  }

  set bpin [odb::dbBPin_create $bterm]
  foreach shape [concat $pieces $other_shapes] {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "abstract: $net_name, [llength $straps] M5 pin shapes written as [llength $pieces]"
}

# Every layer that the way routes on is in use over the whole die, so the
# abstract blocks M1 to M5 across the way and keeps the pins and straps.
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$DESIGN_NAME.lef
