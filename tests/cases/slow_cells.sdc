source constraints/mcast_top_func.sdc

# Every cell three times as slow on late paths, so setup fails by far more
# than any real miss.
set_timing_derate -cell_delay -late 3.0
