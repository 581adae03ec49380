# CORE PERIOD
# clk_core is the sample clock of 9.6 GS/s divided by eight, 1.2 GHz, and its period is 833.3 ps
# rounded down. Every bound of one core period in the modes derives from this figure.
set core_period 833
