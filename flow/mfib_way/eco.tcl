set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/eco.tcl
source $flow_dir/mfib_way/setup.tcl

set ::clock_tree_built 1
open_stage 5_route {SS FF}
free_scan_inputs

# output pins
# Where the grade sets way_output_slew, the outputs are held to that
# transition here, on the extracted wires, and a miss is mended as the
# others are: its driver is sized up. In run release-4 the grade's top read
# 325 to 329 ps at SS, over the 320 ps limit, at near_res_pass_data[6] of
# every way, which an INVx2 drove from 82 um inside; the way's timing view
# gave that pin 293 ps with no load, and the way's own constraints load it
# with only 4 fF. 250 ps leaves room for the 32 to 36 ps that the top's wire
# and the view added there. Limits on the outputs in the constraints of the
# earlier stages, or buffers at the pins, changed the way's placement and
# overflowed its routing in the band (run record 1,100 MHz grade: closure,
# g-9 and g-10); sizing a driver on the routed layout moves little.
if {$way_output_slew ne ""} {
  set_max_transition $way_output_slew [all_outputs]
}

# slew
# The router leads a few nets round the SRAMs, longer than global routing
# showed, so their slew is over the limit only once the wires are
# extracted. Each such driver is sized up until the slew is a tenth under
# the limit, since the sign-off's extraction reads within a tenth of this
# one, and a net whose wire alone is too slow is routed again.
# A net routed again can take a detour of its own, so the stage extracts
# and mends again, for at most three rounds, and ends clean or stops.
eco_extract $results_dir/5_eco_before.spef
write_timing_summary 5_eco_before
set resized_all {}
set rounds 0
while {[llength [eco_slew_misses]] > 0} {
  if {[incr rounds] > 3} {
    error "eco: slew misses left after three rounds, [llength [eco_slew_misses]] pins"
  }
  global_route -start_incremental
  lassign [eco_mend_slew 10] resized reroute
  eco_place_and_route $resized $reroute $reports_dir/5_eco_drc.rpt
  set resized_all [lsort -unique [concat $resized_all $resized]]
  eco_extract $results_dir/5_eco.spef
}
save_stage 5_eco
write_timing_summary 5_eco
puts "eco: [llength $resized_all] drivers resized in $rounds rounds, no slew miss left"
