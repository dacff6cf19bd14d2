# the clock grade gives the core clock's period, clk_period
source constraints/mfib_grade.tcl

# every clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name sens_clk -period 10000 [get_ports sens_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set apb [at_mean_arrival pclk]

# request, north edge
set request [get_ports {req_valid req_vrf* req_src* req_grp* req_iif* req_tag*}]
set_input_delay {*}$core -max 450 $request
set_input_delay {*}$core -min 0 $request
set_input_delay {*}$core -max 550 [get_ports req_rpf_iif*]
set_input_delay {*}$core -min 0 [get_ports req_rpf_iif*]

# result, south edge
set_output_delay {*}$core -max 400 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# apb, west edge, with presetn synchronous to pclk as the requester drives it
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# rst_n is referred to the core clock at zero so that its synchronizer's
# first stage is a constrained endpoint; the bound below is what limits it
set_input_delay -clock clk 0 [get_ports rst_n]

# rst_n is asynchronous and lands on a two-stage synchronizer, so only its
# wire is bounded, to one core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# core and apb meet only at four-phase handshakes, whose data is held still
# until the far side has seen the synchronized request two of its cycles
# later, so each path across is bounded to one core cycle
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the core and apb clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same handshakes from the apb side, bounded as above
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the core and apb clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# apb and sensor meet by the same kind of handshake, so each path across is
# bounded to one apb cycle
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sens_clk]
# the apb and sensor clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sens_clk]
# the codes back to apb, bounded as above
set_max_delay 10000 -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks pclk]
# the apb and sensor clocks are asynchronous
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks pclk]

# scan chains, 4 ns each side of the 10 ns shift cycle, with bits 0 to 25 on
# the core clock, bit 26 on the apb clock and bit 27 on the sensor clock
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 26} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$apb -max 4000 [get_ports {scan_in[26]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[26]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[26]}]

set sensor [at_mean_arrival sens_clk]
set_input_delay {*}$sensor -max 4000 [get_ports {scan_in[27]}]
set_input_delay {*}$sensor -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$sensor -max 4000 [get_ports {scan_out[27]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[27]}]
