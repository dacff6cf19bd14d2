set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

set ::clock_tree_built 1
open_stage 4_cts {SS FF}
free_scan_inputs_by_clock $scan_in_clocks

# layer adjustments
# The key buses leave the request register at the north centre for both
# spine edges, and the return buses come back south of the sensor, so M2
# to M5 carry the load in the spine while M6 and M7 are nearly free. Cells
# take most of M2 for their pins and the spine's supply stacks block more
# of it. The tightest spot is over the sensor, where only M6 and M7 are
# open.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# global route
global_route -verbose -congestion_report_file $reports_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
write_timing_summary 5_1_grt_before_repair

# repair on global routes
# The slew margin covers the scan enable tree, whose long first-level
# wires came out over the limit once extracted.
global_route -start_incremental
repair_design -slew_margin 10 {*}[router_options repair_design]
unset_dont_use [get_lib_cells HB*]
apply_way_budgets 10
repair_timing -setup -setup_margin 10
remove_way_budgets
repair_timing -hold -hold_margin 15 -max_buffer_percent 60
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
write_timing_summary 5_1_grt
save_stage 5_1_grt

# Detailed routing starts only from global routes that nearly meet setup.
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < -20.0} {
  error [format "route: setup misses by %.0f ps on global routes" [expr {-$worst}]]
}

# decap fill
# Most of the spine is free of cells. Its gaps take decap cells before the
# detailed route, since placed after it they could break spacing to the
# wires, and plain fillers close what is left. A row of decap cells holds
# a tenth of the cells that fillers alone would need.
set fill {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect

# detailed route
# A clean route takes minutes here. One that has not closed in half an
# hour is stopped with its violations left, to be judged, not waited on.
detailed_route -output_drc $reports_dir/5_route_drc.rpt -droute_time_limit 1800
save_stage 5_route
