# Clock grade
# The constraints of both levels, and the layout scripts, are read for one
# clock grade, which the environment variable MFIB_GRADE names: 1000 for the
# 1.0 GHz releases (1.0 to 1.2), 1100 for the 1,100 MHz grade of release 1.3.
# make sets it from GRADE, and the sign-off configurations from their modes'
# variables. Unset, it is 1000. Each value that differs between the grades is
# set here, once, and read by name.
#
# clk_period           the core clock's period in ps; every bound of one
#                      core cycle takes it too
# trie_row_end_straps  1 where the top's grid adds a VDD strap at each of the
#                      spine's row ends beside a trie memory's clock pin;
#                      the 1.0 GHz grid stays as released
# way_slew_margin      slew margin of the way's repair on global routes, in
#                      percent, or "" for the router's default, as the
#                      1.0 GHz way stays
# way_output_slew      a limit in ps on the transition at the way's output
#                      pins, which the way's ECO stage on the routed layout
#                      meets by sizing their drivers, or "" for none, as the
#                      1.0 GHz way stays
# top_tree_hold        1 where the top's tree stage repairs hold on
#                      placement estimates, as the 1.0 GHz top does; 0 where
#                      the top's hold is left to the route stage, whose
#                      estimates are global routes
# way_clock_aim        the offset in ps from the spine's register mean at
#                      SS at which the top's tree stage aims each way's
#                      registers, by the tree level that its clock pin hangs
#                      from or one more buffer, or "" to leave the tree
#                      builder's choice, as the 1.0 GHz top stays
# memory_clock_aim     the offset in ps from the spine's register mean at
#                      which the top's tree stage aims each memory's clock,
#                      choosing the tree level that its clock buffer hangs
#                      from, or "" to leave it where the tree builder put
#                      it, as the 1.0 GHz top stays
# way_budget_guard     ps by which the top's route stage takes each way
#                      pin's budget tighter in its setup repair, 0 at
#                      1.0 GHz
# boundary_clock_guard ps before the spine's register mean at SS on global
#                      routes past which the top's route stage gives a
#                      spine register at a partition boundary one more clock
#                      buffer
# top_spares           1 where the top places groups of spare cells after
#                      global placement (flow/spares.tcl), 0 for none
# way_spare_sites      points (x y, microns) at which the way reserves a group
#                      of spare cells before global placement, or "" for
#                      none, as the 1.0 GHz way stays
if {[info exists ::env(MFIB_GRADE)] && $::env(MFIB_GRADE) ne ""} {
  set mfib_grade $::env(MFIB_GRADE)
} else {
  set mfib_grade 1000
}
if {$mfib_grade eq "1000"} {
  set clk_period 1000
  set trie_row_end_straps 0
  set way_slew_margin ""
  set way_output_slew ""
  set top_tree_hold 1
  set memory_clock_aim ""
  set way_clock_aim ""
  set way_budget_guard 0.0
  set boundary_clock_guard 15.0
  set top_spares 0
  set way_spare_sites ""
} elseif {$mfib_grade eq "1100"} {
  set clk_period 909
  set trie_row_end_straps 1
  set way_slew_margin 10
  set way_output_slew 250
  set top_tree_hold 0
  set memory_clock_aim -10.0
  set way_clock_aim 0.0
  set way_budget_guard 60.0
  set boundary_clock_guard 20.0
  set top_spares 1
  set way_spare_sites ""
} else {
  error "constraints: no clock grade $mfib_grade (grades 1000 and 1100)"
}
