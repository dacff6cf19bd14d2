# the parser, the apb requester and the clock sources each drive through a buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# a short wire and a port buffer at the neighbour
set_load 10 [all_outputs]
