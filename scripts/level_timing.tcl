set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl

set level $::env(LEVEL)
source $root/flow/$level/setup.tcl
set corner [string toupper $::env(CORNER)]
set level_dir $::env(LEVEL_RESULTS)
set sdc_files $::env(SDC_FILES)

foreach file [concat [list $level_dir/final.v $level_dir/final.spef] $sdc_files] {
  if {![file exists $file]} {
    error "timing: missing $file"
  }
}

read_physical
read_libraries $corner
read_verilog $level_dir/final.v
link_design $DESIGN_NAME
read_spef $level_dir/final.spef

# Without IDEAL_CLOCKS the clocks are propagated, and the project's port
# budgets count from the mean register arrival of this layout. With it they
# count from the ideal clock edge, as they do before the clock tree.
if {![info exists ::env(IDEAL_CLOCKS)] || $::env(IDEAL_CLOCKS) eq ""} {
  set ::clock_tree_built 1
}
foreach file $sdc_files {
  read_constraints $file
}
puts "timing: $level at $corner, constraints [join $sdc_files {, }]"
