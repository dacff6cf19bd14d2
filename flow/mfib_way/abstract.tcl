set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

# The top is built on the routed way; an early check of the top may take
# views of the placed way instead.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$results_dir/views"}]
open_stage $stage

# Every layer that the way routes on is in use over the whole die, so the
# abstract blocks M1 to M5 across the way and keeps the pins and straps.
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$DESIGN_NAME.lef
