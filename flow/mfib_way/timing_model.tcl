set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

# One corner per session, because with several corners loaded every view
# takes the slow corner's clock to output. The constraints have no driving
# cells, which the model would count into every arc.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$results_dir/views"}]
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
open_stage $stage [string toupper $corner]
if {$stage eq "6_final"} {
  read_spef $results_dir/final.spef
}

file mkdir $view_dir
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
  $view_dir/${DESIGN_NAME}_$corner.lib
