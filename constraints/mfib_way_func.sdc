# the clock grade gives the core clock's period, clk_period
source constraints/mfib_grade.tcl

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode, scan shift held off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their delays carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# near and far side budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# near_key_rst_n comes from a register of the spine's reset tree and is
# registered next to its pin, so it takes the same budget as the key bus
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

# outputs must be valid at the pin 400 ps after the clock at either grade,
# since the channel wire to the next input does not shrink with the clock;
# the receiving side has the rest of the cycle (600 ps at 1.0 GHz, 509 ps at
# the 1,100 MHz grade)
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

# scan_in carries nothing in functional mode
set_case_analysis 0 [get_ports scan_in*]

# scan_out is read only in shift mode, and here it is held to the budget of
# the other outputs
set_output_delay {*}$core -max $output_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
