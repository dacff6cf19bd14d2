set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 2_pdn

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Legalized at once, so that the checks and the chain stitching that follow
# see every cell on a row.
detailed_placement
check_placement

check_endpoints
check_macros
check_supplies

save_stage 3_place

source $flow_dir/place_report.tcl
