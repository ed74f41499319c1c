# The core has room to spare, so the repair may spend some area on the period (4% of area for
# 1% of period, where 10 took SLVT to 27% of the cells), and it closes the ends within reach
# where the worst one stays missed.
set_opt_config -area_per_period 4 -close_reachable 1
