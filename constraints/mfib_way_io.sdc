# the spine or the inner way drives every input across a channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# a channel wire and a register at the neighbour
set_load 4 [all_outputs]

# The 1,100 MHz grade limits the transition at the way's output pins
# (way_output_slew in constraints/mfib_grade.tcl), so that the repairs give
# each output a driver strong enough for the top. In run release-4 the
# grade's top read 325 to 329 ps at SS, over the 320 ps limit, at
# near_res_pass_data[6] of every way: an INVx2 drove it from 82 um inside,
# and the way's timing view gave that pin 293 ps with no load. 250 ps leaves
# room for the 32 to 36 ps that the top's wire and the view added there.
source constraints/mfib_grade.tcl
if {$way_output_slew ne ""} {
  set_max_transition $way_output_slew [all_outputs]
}
