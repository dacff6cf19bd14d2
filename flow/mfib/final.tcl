set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

set ::clock_tree_built 1
open_stage 5_route {SS FF}
free_scan_inputs_by_clock $scan_in_clocks

# fill
# The rows were filled before the detailed route. The fill's supply pins
# join their nets here.
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $results_dir/final.def

# netlist
# Taps and fillers have no signal pins and no timing view, so the netlist
# leaves them out.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [llength [lsearch -all -inline -not -regexp \
      [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]] == 0} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $results_dir/final.v

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
# It is read for each corner, or the fast corner keeps the slow one's wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $results_dir/final.spef
}
write_timing_summary 6_final

# The ways' registers must come within 45 ps of the spine's, and the SRAMs
# within 25 ps. This guard takes a way's registers as its pin latency plus
# the one insertion figure of its timing view, which in release 1.0 put
# u_way1 32.8 ps after the spine's mean at FF where flat timing gave at most
# 21.8 ps across its boundaries. The 30 ps bound of the partition
# boundaries is held on the routed levels by make clock-report.
report_clock_balance $way_master [list $trie_master $bitmap_master] 45 25
report_clock_skew -digits 1

# static drop
# The platform gives M8 and M9 no resistance. Both take 0.4 ohm a square,
# as the sign-off reads them. The bumps feed the points that the grid stage
# wrote. The ways' timing views carry no power, so only the spine, its
# SRAMs and the sensor, at the 0.5 mW of the specification, draw current
# here.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
set_pdnsim_inst_power -inst [[lindex [instances_of $sensor_master] 0] getName] -power 0.0005 -corner SS
set supply [[[lindex [get_libs *_SS_*] 0] default_operating_conditions] voltage]
set sources [split [string trim [read_file $results_dir/power_sources.txt]] \n]
foreach net {VDD VSS VDD_SENS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
  set file [open $reports_dir/6_final_$net.vsrc w]
  foreach line $sources {
    lassign $line name layer x y
    if {$name eq $net} {
      puts $file "$x, $y, 2.0, $volts"
    }
  }
  close $file
  analyze_power_grid -net $net -corner SS -vsrc $reports_dir/6_final_$net.vsrc \
    -voltage_file $reports_dir/6_final_$net.voltage.csv
}
