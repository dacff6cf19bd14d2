# every cell of u_way1, clock tree included, twice as slow on late paths
set_timing_derate -late -cell_delay 2.0 [get_cells u_way1/*]
