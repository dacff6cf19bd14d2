set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps cross the SRAMs, whose M4 supply stripes run the full width
# of the macro, and they are also the block's supply pins. VDD and VSS
# straps alternate every 2.7 um, so every SRAM gets three of each.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -spacing 2.58 -offset 1.29 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MX MY R180}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
