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

# The mean clock arrival at the way's registers from its clk pin, late and
# early, as the way's port budgets count from it. The top's setup repair
# reads it to place each way pin's budget (flow/mfib/setup.tcl). Clock gates
# and macros are no sinks of the tree.
set late {}
set early {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
if {[llength $late] == 0} {
  error "timing_model: no register on clk"
}
set file [open $view_dir/${DESIGN_NAME}_$corner.lib a]
puts $file [format "/* register clock mean from the clk pin, ps: late %.3f early %.3f over %d registers */" \
  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $late]]
close $file
