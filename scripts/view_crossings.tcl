set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
source $root/flow/mfib/setup.tcl
source $root/scripts/crossings.tcl

# The routed top with the ways as their timing views, as its sign-off and
# its layout see them, for comparison with flat timing.
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set ::clock_tree_built 1
open_stage 6_final $corner
read_spef $results_dir/final.spef

set file [open $reports_dir/view_crossings_${mode}_[string tolower $corner].txt w]
foreach {line slack} [crossing_slacks $mode $corner] {
  if {$slack eq ""} {
    error "view_crossings: $line"
  }
  puts $file $line
}
close $file
puts "view_crossings: $mode at $corner, paths across the way views in $reports_dir"
