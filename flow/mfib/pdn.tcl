set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set sensor [lindex [instances_of $sensor_master] 0]
set sensor_name [$sensor getName]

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

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set sensor_box [$sensor getBBox]
set centre_x [expr {([microns [$sensor_box xMin]] + [microns [$sensor_box xMax]]) / 2}]

# spine grid
# M1 rails and M5 straps as in the ways, an M8 mesh across the whole die
# that also lands on the ways' M5 pins, and M9 under the bumps. VDD and VSS
# bumps stand 50 um apart on each rail, so M9 repeats every 50 um. The M9
# offset leaves the spine centre midway between two straps, where the two
# sensor straps run.
set m9_pitch 50.0
set m9_offset [expr {fmod($centre_x - $core_left - $m9_pitch / 4, $m9_pitch / 2)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -spacing 2.58 -offset 1.29 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 20.0 -spacing 8.4 -offset 4.0 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - 1.6}] \
  -offset $m9_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 6.0 -spacing 4.4 -number_of_straps 2 \
  -offset [expr {$centre_x - $core_left - 3.8}] -nets {VDD_SENS}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9}

# ways and SRAMs
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $way_master
add_pdn_connect -grid ways -layers {M5 M8}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $trie_master $bitmap_master]
add_pdn_connect -grid srams -layers {M4 M5}

# sensor
# M8 straps of VDD_SENS and VSS over the sensor, down to its supply pins
# and up to the M9 straps.
set sensor_pin_layer ""
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getName] eq $sensor_supply_pin} {
    set sensor_pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  }
}
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances "^$sensor_name\$" -halo 4.0
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -pitch 6.0 -spacing 1.4 -offset 1.0 \
  -nets {VDD_SENS VSS}
add_pdn_connect -grid sensor -layers [list $sensor_pin_layer M8]
add_pdn_connect -grid sensor -layers {M8 M9}

pdngen

save_stage 2_pdn
