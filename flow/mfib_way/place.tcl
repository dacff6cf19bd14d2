set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 2_pdn

# spare cells
# The band cannot take a change of placement at 909 ps: in the grade's runs
# g-9 and g-10 a few added cells left 107 and 132 global-routing edges short
# and slew misses over 400 ps. So the way's groups are fixed at their sites
# (way_spare_sites) before global placement, which places around them, in
# the channels clear of the band and of channel B's crowded west column.
if {[llength $way_spare_sites] > 0} {
  source $flow_dir/spares.tcl
  set index 1
  foreach {x y} $way_spare_sites {
    set centre [spare_group $index $x $y]
    puts [format "spares: group %d at (%.2f, %.2f)" $index {*}$centre]
    incr index
  }
  global_connect
}

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# scan chains
set scan_chains {clk {0 1 2 3 4}}
source $flow_dir/scan_stitch.tcl

detailed_placement
check_placement

check_endpoints
check_macros
check_supplies

save_stage 3_place

source $flow_dir/place_report.tcl
