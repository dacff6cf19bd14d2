# every cell of u_way1, clock tree included, 20% slow on late paths, which
# moves its registers' clock about 20 ps at SS: an offset past the 30 ps
# bound of the partition boundaries that the old 45 ps bound would pass
set_timing_derate -late -cell_delay 1.2 [get_cells u_way1/*]
