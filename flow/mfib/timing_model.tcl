set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

# hand-off timing view of the routed top
# One corner per session, because with several corners loaded every view
# takes the slow corner's clock to output. The constraints have no driving
# cells, which the model would count into every arc. The ways and the
# sensor come in by their own views of the same corner.
set corner $::env(CORNER)
set ::clock_tree_built 1
open_stage 6_final [string toupper $corner]
read_spef $results_dir/final.spef

set view_dir $results_dir/views
file mkdir $view_dir
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
  $view_dir/${DESIGN_NAME}_$corner.lib
