set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 2_pdn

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
