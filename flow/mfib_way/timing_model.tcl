set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

# One corner per session, because with several corners loaded every view
# takes the slow corner's clock to output. The constraints have no driving
# cells, which the model would count into every arc.
set corner $::env(CORNER)
set ::clock_tree_built 1
open_stage 6_final [string toupper $corner]
read_spef $results_dir/final.spef

file mkdir $results_dir/views
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
  $results_dir/views/${DESIGN_NAME}_$corner.lib
