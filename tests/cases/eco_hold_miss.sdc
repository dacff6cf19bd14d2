# deliberate test case: 80 ps of hold uncertainty at the priority stage's
# reverse-path register, so that the routed ECO misses hold there at FF
set_clock_uncertainty -hold 80 [get_pins {u_result.priority_rpf*/CLK}]
