# Hold repair of the way only; the sign-off does not read this file.
#
# The flow repairs hold with a margin of 15 ps, for the change of slack from
# the placement and global-route estimates to the routed layout. The way's
# port paths are short (a port buffer and a port register, or a register and
# its output driver): in the first build of release 1.1 (run v1), the key
# inputs that global-route repair had brought to its 15 ps margin stood at
# 15.3 ps or more on the routed layout at FF. Each end of a way-to-way net
# also takes the whole 30 ps clock bound against it. During hold repair
# their early budgets are therefore taken 10 ps later than those of
# constraints/mfib_way_func.sdc (inputs held 40 and 25 ps, outputs 50 and
# 35 ps), so that with the 15 ps margin they are repaired to 5 ps over their
# true budgets. The layout scripts read the real constraints again as soon
# as hold repair is done, and the sign-off times the true budgets.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -min 40 [get_ports {near_key_rst_n near_key_valid near_key_write near_key_data*}]
set_input_delay {*}$core -min 25 [get_ports {far_res_hit far_res_err far_res_data*}]
set_output_delay {*}$core -min -50 [get_ports far_key_*]
set_output_delay {*}$core -min -35 [get_ports near_res_*]
