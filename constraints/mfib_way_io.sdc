# the spine or the inner way drives every input across a channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# a channel wire and a register at the neighbour
set_load 4 [all_outputs]
