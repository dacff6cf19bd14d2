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

global_route -start_incremental

# way clocks on global routes
# Placement estimates misjudge the ways' clock branches: on the grade's top
# the tree stage read u_way2 2.5 ps after the spine's register mean at SS
# with one more buffer, global routes 14.8 ps and the routed layout 26.7 ps,
# which put u_way2's key registers 32.5 ps after the spine's earliest
# launching register, against the 30 ps bound; u_way1 read -2.5, +2.5 and
# +9.3 ps. Where the grade sets way_clock_aim, each way's extra buffer of
# the tree stage is taken out, or one is put in where there is none, if
# that brings the way nearer way_clock_aim ps from the spine's mean at SS
# on global routes, by 2 ps or more.
if {$way_clock_aim ne ""} {
  foreach inst [instances_of $way_master] {
    set way [$inst getName]
    set before [way_clock_offset $way SS]
    set buffered [toggle_way_clock_buffer $way]
    estimate_parasitics -global_routing
    set after [way_clock_offset $way SS]
    set label [expr {$buffered ? "with one more buffer" : "without its extra buffer"}]
    if {abs($after - $way_clock_aim) < abs($before - $way_clock_aim) - 2.0} {
      puts [format "route: %s clock %+.1f ps from the spine's mean at SS, %+.1f %s" $way $before $after $label]
    } else {
      toggle_way_clock_buffer $way
      estimate_parasitics -global_routing
      puts [format "route: %s clock %+.1f ps from the spine's mean at SS, kept (%+.1f %s)" $way $before $after $label]
    }
  }
}

# clocks of the partition boundaries
# The tree stage balances the clock on placement estimates, which misjudge
# a register that stands on a branch of its own. On the grade's top of run
# release-7 the register of the east ways' reset (u_reset.east_rst_n) came
# 2.3 ps after the spine's register mean at SS on those estimates, 24.9 ps
# before it on global routes and 35.1 ps before it on the routed layout, so
# that u_way2's key registers stood 42.4 ps after it at SS, against the
# 30 ps bound of the partition boundary that make clock-report holds. Each
# spine register that launches onto a way's key inputs or captures a way's
# results, and whose clock comes more than boundary_clock_guard ps before
# the spine's register mean at SS on global routes, gets a clock buffer
# ahead of its pin. The grade's guard is 20 ps. The 1.0 GHz top's is 15 ps,
# because there u_way2's registers stand up to 14.9 ps after the spine's
# mean at FF: on the top laid out with the APB-side mends, the east key
# valid and write registers read 19.3 and 19.0 ps early at SS on global
# routes, kept no buffer, and came out 15.2 ps early at FF once routed, so
# that the spine to u_way2 key boundary read 30.1 ps at FF.
proc boundary_registers {} {
  global way_master
  set names {}
  foreach inst [instances_of $way_master] {
    set way [$inst getName]
    set launch [get_fanin -to [get_pins $way/near_key_*] -flat -startpoints_only -only_cells]
    set capture [get_fanout -from [get_pins $way/near_res_*] -flat -endpoints_only -only_cells]
    foreach cell [concat $launch $capture] {
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]] == 1} {
        lappend names [get_full_name $cell]
      }
    }
  }
  if {[llength $names] == 0} {
    error "route: no spine register at a partition boundary"
  }
  return [lsort -unique $names]
}

set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master ni [list $way_master $trie_master $bitmap_master] && ![string match ICG* $master]} {
    set total [expr {$total + [clock_latency $pin SS]}]
    incr count
  }
}
set mean [expr {$total / $count}]
set boundary [boundary_registers]
set earliest {}
set delayed 0
foreach name $boundary {
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  set offset [expr {[clock_latency $pin SS] - $mean}]
  if {$earliest eq "" || $offset < [lindex $earliest 0]} {
    set earliest [list $offset $name]
  }
  if {$offset < -$boundary_clock_guard} {
    puts [format "route: %s clock %+.1f ps from the spine's mean at SS, one more buffer" $name $offset]
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
      -buffer_name boundary_clock -net_name boundary_clock]
    set_dont_touch $buffer
    incr delayed
  }
}
puts [format "route: %d boundary registers, earliest %s at %+.1f ps from the spine's mean at SS, %d buffered" \
  [llength $boundary] [lindex $earliest 1] [lindex $earliest 0] $delayed]

# repair on global routes
# The slew margin covers the scan enable tree, whose long first-level
# wires came out over the limit once extracted.
repair_design -slew_margin 10 {*}[router_options repair_design]
unset_dont_use [get_lib_cells HB*]
# At the grade the way pins' budgets are taken way_budget_guard ps
# tighter. On the top of run g-19 global routes read
# u_way1/near_res_pass_data[13] 50.4 ps inside its 370 ps output budget,
# and flat timing of the routed levels 9.3 ps outside it (make
# port-budgets): extraction put the 200 um path from the pin to
# u_way_merge 56 ps slower than global routes, and the way's view puts its
# register mean 7 ps before flat timing's. With 60 ps every way pin's
# budget met flat (run g-20).
apply_way_budgets 10 $way_budget_guard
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
