set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]

# rails and straps
# Most of the drop lies in the M1 rails, at 70 ohm a micron, so the M5 straps
# stand close. VDD and VSS alternate every 1.632 um. The straps cross the
# SRAMs' M4 supply stripes and are the block's supply pins. Their left edges
# lie on multiples of the M5 pitch, where each takes three signal tracks.
set strap_width 0.12
set strap_pitch 3.264
set strap_offset 1.26
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set m5_pitch [microns [[[ord::get_db_tech] findLayer M5] getPitch]]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset -starts_with GROUND -extend_to_boundary

set straps {}
for {set x $strap_offset} {$x < [microns [$core dx]]} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [list $x VSS] [list [expr {$x + $strap_pitch / 2}] VDD]
}

# row-end straps
# A channel row stops 1 um short of the SRAM beside it, and the SRAM clock
# buffers stand at that end. Fed from one side, such a rail dropped up to
# 8.5 mV. Each end of a channel row gets a strap of each net within 0.9 um,
# unless a regular strap already stands there. An added strap keeps 0.2 um
# from its neighbours.
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [$core dx]} {
    lappend row_ends [list [microns [$box xMin]] 1] [list [microns [$box xMax]] -1]
  }
}

set end_straps {}
foreach end [lsort -unique $row_ends] {
  lassign $end end_x direction
  foreach net {VDD VSS} {
    set fed 0
    foreach strap [concat $straps $end_straps] {
      lassign $strap x strap_net
      set depth [expr {($x - $end_x) * $direction}]
      if {$strap_net eq $net && $depth >= 0 && $depth <= 0.9} {
        set fed 1
      }
    }
    if {$fed} {
      continue
    }
    for {set step 0} {$step < 20} {incr step} {
      set wanted [expr {$end_x + $direction * (0.3 + $step * $m5_pitch)}]
      set x [expr {round(($wanted - $strap_width / 2) / $m5_pitch) * $m5_pitch + $strap_width / 2}]
      set clear 1
      foreach strap [concat $straps $end_straps] {
        if {abs([lindex $strap 0] - $x) < $strap_width + 0.2} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
    }
    lappend end_straps [list $x $net]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $x \
      -number_of_straps 1 -nets $net -extend_to_boundary
  }
}
puts "pdn: [llength $end_straps] row-end straps"

add_pdn_connect -grid core -layers {M1 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MX MY R180}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The row-end straps feed the channel rows alone. Their stacks in the band
# are taken out again, because they would stand at the read-pin corners,
# where the router runs short of tracks.
set band_low [$core yMin]
set band_high [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [instances_of $sram_master] {
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
  }
}

set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
      } elseif {[[$box getTechLayer] getName] in {M2 M3 M4}} {
        set x [$box xCenter]
        set y [$box yCenter]
      } else {
        continue
      }
      if {$y < $band_low || $y > $band_high} {
        continue
      }
      foreach strap $end_straps {
        if {abs($x - [dbu [lindex $strap 0]]) <= [dbu [expr {$strap_width / 2}]]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed shapes of row-end stacks taken out of the band"

cap_supply_vias {VDD VSS} 0.009

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
