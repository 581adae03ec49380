# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# MODE
# Test mode is held on for the whole scan test, so the reset pins drive the registers directly. Scan enable stays a timed input to check the switch between shift and capture.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pme_common.sdc]

# TEST CONTROLS
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_en rst_core_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en rst_core_n}]
set_input_delay {*}$ring_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max 2000 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]
