set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib/setup.tcl

# hand-off abstract of the routed top
# Every signal layer is in use somewhere over the die, so the abstract
# blocks each layer that the top occupies across the die, and keeps the
# signal ports and the supply straps that are its pins.
open_stage 6_final
set view_dir $results_dir/views
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$DESIGN_NAME.lef
