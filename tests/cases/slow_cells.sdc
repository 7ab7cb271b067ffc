source constraints/mcast_top_func.sdc

# Every cell twice as slow on late paths, so setup fails everywhere.
set_timing_derate -cell_delay -late 2.0
