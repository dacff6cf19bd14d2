set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/mfib_way/setup.tcl

open_stage 6_final

# Every layer that the way routes on is in use over the whole die, so the
# abstract blocks M1 to M5 across the way and keeps the pins and straps.
file mkdir $results_dir/views
write_abstract_lef -bloat_occupied_layers $results_dir/views/$DESIGN_NAME.lef
