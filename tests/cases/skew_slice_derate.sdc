# the top's constraints with the clock cells of u_slice3 twice as slow on late paths
source constraints/eci_func.sdc
set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_slice3/*]
