set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

set ::clock_tree_built 1
open_stage 5_eco {SS FF}
free_scan_inputs

# fill
# A gap takes fillers of its neighbours' threshold implant, so all three
# flavours are offered. Decap cells are left out, because they would be
# placed under wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
write_timing_summary 6_final
check_sram_clocks $sram_master 25
report_clock_skew -digits 1
