source [file join [file dirname [info script]] pme_period.sdc]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]

# MODE
# Scan enable is held off in functional use, so the scan muxes and the clock gates' test pins pass no data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held off in functional use, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# The ring's neighbours take 8 ns of each 20 ns cycle on either side.
set ring_budget 8000
source [file join [file dirname [info script]] pme_common.sdc]

# CROSSING HOLD
# Hold has no meaning between asynchronous clocks, so the crossings get no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same for the ring side.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# RESETS
# The reset pins are asynchronous and reach only the first stage of their own synchronizer. One core period bounds the wire to it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The synchronizer resolves whatever edge arrives, so no hold check applies to the reset pins.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
