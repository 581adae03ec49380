source [file join [file dirname [info script]] pme_period.sdc]

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# MODE
# Test mode is held on for the whole scan test, so the reset pins drive the registers directly. Scan enable stays a timed input to check the switch between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# The tester drives the ring ports like the test controls, within 2 ns of the 10 ns cycle. In test
# mode the ring reset pin reaches ring_out_valid through logic alone, so 8 ns on both sides would
# leave that path nothing.
set ring_budget 2000
source [file join [file dirname [info script]] pme_common.sdc]

# TEST CONTROLS
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_en rst_core_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en rst_core_n}]
set_input_delay {*}$ring_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max 2000 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]

# scan_en is timed against both clocks and changes only between shift and capture. Every path from
# it keeps half the shift cycle, which replaces the one-period crossing bound from its delay on one
# clock to the other clock's registers, because its 12,000-pin tree alone takes longer than one
# functional core period at SS. A port is the start of its paths, so the bound names it with -from.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
