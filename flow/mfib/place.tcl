set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/checks.tcl
source $flow_dir/mfib/setup.tcl

open_stage 2_pdn

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# spine chains
# The ways' chains pass through the macros' scan pins as the RTL connects
# them, so only bits 20 to 27 are stitched here.
set scan_chains {clk {20 21 22 23 24 25} pclk 26 sens_clk 27}
source $flow_dir/scan_stitch.tcl

detailed_placement
check_placement

check_endpoints
check_macros
check_supplies

save_stage 3_place

source $flow_dir/place_report.tcl
