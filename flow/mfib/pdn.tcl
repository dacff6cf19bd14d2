set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set sensor [lindex [instances_of $sensor_master] 0]
set sensor_name [$sensor getName]

# supply nets
# The sensor's supply is its own net, fed from two bumps of its own and
# joined to nothing else. Its ground is the core's.
set sensor_net [odb::dbNet_create $block VDD_SENS]
$sensor_net setSpecial
$sensor_net setSigType POWER
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] eq "POWER"} {
    set sensor_supply_pin [$mterm getName]
  }
}

add_global_connection -net VDD -inst_pattern "^(?!$sensor_name\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENS -inst_pattern "^$sensor_name\$" -pin_pattern "^$sensor_supply_pin\$" -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENS

# bump sites
# Bumps are placed on a 50 um grid for each rail, measured from the die
# centre, with VSS offset by 25 um in x. Rows stand at -75, -25, 25 and
# 75 um. The two VDD sites nearest the sensor carry VDD_SENS.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set centre_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
set centre_y [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
set first_vdd_column [expr {$centre_x - 50.0 * floor(($centre_x - $core_left - 8.0) / 50.0)}]

# M9 under the bumps
# Each bump column gets seven straps of 2 um, the widest that M9 allows, at
# a pitch of 3 um. M9 has about 0.4 ohm a square, and a single strap a
# column would leave the top far over its share of the drop.
set m9_width 2.0
set m9_step 3.0
set m9_count 7
set m9_span [expr {($m9_count - 1) * $m9_step + $m9_width}]

# centre column
# Between the two sensor bumps, 42 um each way from the die centre, the
# centre VDD column gives way to one M9 strap over each supply pin of the
# sensor, of that pin's net. The VSS straps join the core's M8 beyond the
# sensor. They are drawn before the grid, so that the VDD straps of the
# column stop short of them.
set sensor_reach 42.0
set transform [$sensor getTransform]
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [$block findNet [expr {[$mterm getName] eq $sensor_supply_pin ? "VDD_SENS" : "VSS"}]]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_box [$shape getBox]
      $transform apply $pin_box
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      odb::dbSBox_create $wire [$tech findLayer M9] \
        [expr {$x - [dbu [expr {$m9_width / 2}]]}] [dbu [expr {$centre_y - $sensor_reach}]] \
        [expr {$x + [dbu [expr {$m9_width / 2}]]}] [dbu [expr {$centre_y + $sensor_reach}]] STRIPE
    }
  }
}

# The core grid makes pins of its own M9 straps only, so the VDD_SENS
# straps are made its pins here.
set sensor_port [odb::dbBTerm_create $sensor_net VDD_SENS]
$sensor_port setSigType POWER
$sensor_port setIoType INOUT
set sensor_pin [odb::dbBPin_create $sensor_port]
foreach shape [[lindex [$sensor_net getSWires] 0] getWires] {
  odb::dbBox_create $sensor_pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}
$sensor_pin setPlacementStatus FIRM

define_pdn_grid -name centre_column -existing
add_pdn_connect -grid centre_column -layers {M8 M9} -cut_pitch 0.114

# core grid
# M1 rails and M5 straps, with VDD and VSS alternating every 1.35 um, half
# the ways' pitch. The thin M1 rails carry about 70 ohm a micron, and at
# the ways' pitch a row ending beside a way or the sensor keep-out ran
# 4.5 um of rail to its next strap. M8 straps of 2 um alternate every
# 3 um and take every M5 strap and way pin down by a via stack. A stack
# has at most six rows of cuts, because M6 may be at most 0.64 um wide
# across its direction.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -spacing 1.23 -offset 0.645 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 1.0 \
  -nets {VDD VSS}
set m9_gap [expr {$m9_step - $m9_width}]
set m9_offset [expr {$first_vdd_column - $m9_span / 2 + $m9_width / 2 - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch 50.0 -spacing $m9_gap \
  -offset $m9_offset -nets [lrepeat $m9_count VDD]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch 50.0 -spacing $m9_gap \
  -offset [expr {$m9_offset + 25.0}] -nets [lrepeat $m9_count VSS]

# trie row ends
# The spine's M5 straps repeat every 2.7 um from the core's left edge,
# without regard to where the rows end. Beside the clock pins of trie levels
# 1, 3, 4 and 5 the VDD rail ran 1.95 to 2.49 um past its last stack, and
# the SRAM clock buffers stand on those row ends (run record Top static drop
# in release 1.1). Where the grade sets trie_row_end_straps, each row end
# within 3 um of a trie memory's clock pin in height gets one VDD strap
# within 0.9 um of the end, as near 0.3 um in as it can, and at least
# 0.32 um from the straps beside it, unless a VDD strap already stands there. The strap
# joins the grid's M1 and M8 connections like the regular ones.
if {$trie_row_end_straps} {
  set core_left [microns [$core xMin]]
  set regular {}
  for {set x [expr {$core_left + 0.645}]} {$x < [microns [$core xMax]]} {set x [expr {$x + 2.7}]} {
    lappend regular [list $x VDD] [list [expr {$x + 1.35}] VSS]
  }
  set trie_ends {}
  foreach inst [instances_of $trie_master] {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set west [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])}]
    set edge [microns [expr {$west ? [$box xMin] : [$box xMax]}]]
    set end ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[microns [$row_box yMax]] < $pin_y - 3.0 || [microns [$row_box yMin]] > $pin_y + 3.0} {
        continue
      }
      set row_end [microns [expr {$west ? [$row_box xMax] : [$row_box xMin]}]]
      if {abs($row_end - $edge) <= 3.0 && ($end eq "" || abs($row_end - $edge) < abs($end - $edge))} {
        set end $row_end
      }
    }
    if {$end eq ""} {
      error "pdn: no row ends beside the clock pin of [$inst getName]"
    }
    lappend trie_ends [list [$inst getName] $end [expr {$west ? -1 : 1}]]
  }
  foreach trie_end $trie_ends {
    lassign $trie_end name end direction
    set fed 0
    foreach strap $regular {
      lassign $strap x net
      set depth [expr {($x - $end) * $direction}]
      if {$net eq "VDD" && $depth >= 0.06 && $depth <= 0.9} {
        set fed 1
      }
    }
    if {$fed} {
      puts [format "pdn: %s row end %.3f already has a VDD strap within 0.9 um" $name $end]
      continue
    }
    set placed ""
    set best ""
    for {set depth 0.12} {$depth <= 0.84} {set depth [expr {$depth + 0.018}]} {
      set x [expr {round(($end + $direction * $depth) * 1000.0) / 1000.0}]
      set clear 1
      foreach strap $regular {
        if {abs([lindex $strap 0] - $x) < 0.32} {
          set clear 0
        }
      }
      if {$clear && ($best eq "" || abs($depth - 0.3) < $best)} {
        set placed $x
        set best [expr {abs($depth - 0.3)}]
      }
    }
    if {$placed eq ""} {
      error "pdn: no room for a VDD strap within 0.9 um of the row end $end beside $name"
    }
    lappend regular [list $placed VDD]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset [expr {$placed - $core_left}] \
      -number_of_straps 1 -nets VDD
    puts [format "pdn: %s row end %.3f gets a VDD strap at %.3f" $name $end $placed]
  }
}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ways
# The way's supply pins are its M5 straps.
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $way_master
add_pdn_connect -grid ways -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# spine SRAMs
# Their M4 supply stripes run across the macro, under the spine's M5.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $trie_master $bitmap_master]
add_pdn_connect -grid srams -layers {M4 M5}

# sensor
# Over the sensor and its keep-out, M8 carries VDD_SENS and VSS, from the
# centre column down to the sensor's pins.
set sensor_pin_layer ""
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getName] eq $sensor_supply_pin} {
    set sensor_pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  }
}
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances "^$sensor_name\$" \
  -halo $sensor_keepout
add_pdn_stripe -grid sensor -layer M8 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 1.0 \
  -nets {VDD_SENS VSS}
add_pdn_connect -grid sensor -layers [list $sensor_pin_layer M8] -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

# The spine's M1 to M5 stacks are those of the way, and their V1 arrays get
# the same M2 end caps.
cap_supply_vias {VDD VSS} 0.009

# feed points
# Each bump feeds the M9 straps of its net under its 16 um pad, at the
# pad's centre line and 6 um either side of it. The points go to the drop
# analysis of the flow and to the sign-off configuration.
set pad_half 8.0
set bumps {}
foreach row {-75.0 -25.0 25.0 75.0} {
  for {set k -10} {$k <= 10} {incr k} {
    set net [expr {$k == 0 && abs($row) < 50.0 ? "VDD_SENS" : "VDD"}]
    lappend bumps [list $net [expr {$centre_x + 50.0 * $k}] [expr {$centre_y + $row}]]
    if {$k < 10} {
      lappend bumps [list VSS [expr {$centre_x + 25.0 + 50.0 * $k}] [expr {$centre_y + $row}]]
    }
  }
}

set sources [open $results_dir/power_sources.txt w]
set entries [dict create]
foreach bump $bumps {
  lassign $bump net_name bump_x bump_y
  set points {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      if {abs($x - $bump_x) > $pad_half} {
        continue
      }
      foreach dy {-6.0 0.0 6.0} {
        set y [expr {$bump_y + $dy}]
        if {$y > [microns [$shape yMin]] && $y < [microns [$shape yMax]]} {
          puts $sources [format "%s M9 %.3f %.3f" $net_name $x $y]
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "pdn: no $net_name strap under the bump at $bump_x $bump_y"
  }
  dict lappend entries $net_name [format "  %s,  # bump at %+.0f, %+.0f" [join $points ", "] \
    [expr {$bump_x - $centre_x}] [expr {$bump_y - $centre_y}]]
}
close $sources

# The same points, as the sign-off configuration takes them.
set toml [open $reports_dir/2_pdn_power_sources.toml w]
puts $toml {[power]}
dict for {net_name lines} $entries {
  puts $toml "sources.$net_name = \["
  puts $toml [join $lines \n]
  puts $toml "\]"
}
close $toml

save_stage 2_pdn
