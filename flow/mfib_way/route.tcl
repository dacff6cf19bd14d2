set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

set ::clock_tree_built 1
open_stage 4_cts {SS FF}
free_scan_inputs

# global route
# The band carries all east-west traffic of the way on M2 and M4, because
# the SRAMs block both layers over the rows. Any cut of their capacity
# overflowed the band, and a cut of M3 overflowed the mouth of channel B,
# while the full capacity left no overflow and detailed routing closed.
set_global_routing_layer_adjustment M2-M5 0.0
global_route -verbose -congestion_report_file $reports_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
write_timing_summary 5_1_grt_before_repair

# repair on global routes
# Only the global routes show the detours around the SRAMs, which the
# placement estimates leave out. A net that comes out over the slew limit
# once extracted goes to the ECO stage, whose reroutes through the band's
# crowded column left 272 violations in the grade's run g-4, so the grade
# repairs slew here with a margin.
global_route -start_incremental
set slew_margin [expr {$way_slew_margin eq "" ? {} : [list -slew_margin $way_slew_margin]}]
repair_design {*}$slew_margin {*}[router_options repair_design]
unset_dont_use [get_lib_cells HB*]
repair_timing -setup -setup_margin 10
# The port paths are repaired to 5 ps over their budgets, the rest to 15 ps
# (constraints/mfib_way_hold_repair.sdc gives the reason).
read_constraints $repair_sdc
repair_timing -hold -hold_margin 15 -max_buffer_percent 60
foreach file $::env(SDC_FILE) {
  read_constraints $file
}
free_scan_inputs
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
write_timing_summary 5_1_grt
save_stage 5_1_grt

# detailed route
# A knot of violations that the first route leaves in the band is routed
# again as the ECO stage does it: the 1,100 MHz grade's first route left
# one short at (75.0, 84.7), where the way of run v1 had its knot.
source $flow_dir/eco.tcl
set drc_report $reports_dir/5_route_drc.rpt
eco_route_clean $drc_report
save_stage 5_route

set violations [regexp -all {violation type:} [read_file $drc_report]]
puts "route: $violations violations left"
