estimate_parasitics -placement

set report $reports_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
check_setup -verbose >> $report

set congestion_report $reports_dir/3_place_congestion.rpt
set routable [check_routability -allow_congestion -report_file $congestion_report]

set logic_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* $name]} {
    incr logic_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
}

set summary [open $reports_dir/3_place_summary.txt w]
puts $summary "setup_wns [sta::worst_slack_cmd max]"
puts $summary "setup_tns [sta::total_negative_slack_cmd max]"
puts $summary "hold_wns [sta::worst_slack_cmd min]"
puts $summary "utilization [format %.4f [expr {([standard_cell_area] + [macro_area]) / [core_area]}]]"
puts $summary "slvt_share [format %.4f [expr {double($slvt_cells) / $logic_cells}]]"
puts $summary "routable $routable"
close $summary
