set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

# One corner per session, because with several corners loaded every view
# takes the slow corner's clock to output. The ports' driving cells are left
# out, because the model would count them into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}

set corner $::env(CORNER)
open_stage 3_place [string toupper $corner]
estimate_parasitics -placement

file mkdir $results_dir/views
write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
  $results_dir/views/${DESIGN_NAME}_$corner.lib
