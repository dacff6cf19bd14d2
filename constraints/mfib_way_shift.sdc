# the clock grade gives the core clock's period, clk_period
source constraints/mfib_grade.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their delays carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# functional ports keep their budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set near_inputs [get_ports {near_key_rst_n near_key_valid near_key_write near_key_data*}]
set_input_delay {*}$core -max 450 $near_inputs
# held 30 ps after the clock: the earliest key arrives 74 ps after the clock
# pin of the register that launches it (flat timing at FF of release 1.0),
# less the 30 ps that the clock bound lets that register stand before this
# way's registers, less 10 ps for data movement (specification, Budgets)
set_input_delay {*}$core -min 30 $near_inputs

set far_inputs [get_ports {far_res_hit far_res_err far_res_data*}]
set_input_delay {*}$core -max 450 $far_inputs
# held 15 ps after the clock: the earliest outer result arrives 55 ps after
# its launching register's clock pin, less the 30 ps clock bound and 10 ps
# for data movement (specification, Budgets)
set_input_delay {*}$core -min 15 $far_inputs

# outputs valid at the pin 400 ps after the functional clock, as in
# constraints/mfib_way_func.sdc
set output_delay [expr {$clk_period - 400}]
set way_outputs [get_ports {far_key_* near_res_*}]
set_output_delay {*}$core -max $output_delay $way_outputs
# each output feeds a neighbour's input, so it is held for that input's early
# budget plus the 30 ps clock bound between the two: the key 60 ps and the
# result 45 ps after the clock (specification, Budgets)
set_output_delay {*}$core -min -60 [get_ports far_key_*]
set_output_delay {*}$core -min -45 [get_ports near_res_*]

# way_id is tied off at the top and never changes, so it is treated as a
# static input, bounded to one core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports way_id*]
# way_id has no hold relation to the clock
set_false_path -hold -from [get_ports way_id*]

# scan chains: the top keeps 4 ns at its own scan ports and gives its routes
# to the way pins 1 ns, so scan_in is valid 5 ns after the edge and scan_out
# is needed 5 ns before the next one (specification, Budgets)
set_input_delay {*}$core -max 5000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
