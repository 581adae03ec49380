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

# CAPTURE RULE
# The two clocks share one waveform here, but the test never gives them a capture edge together: in a capture cycle clk_ring's capture edge comes at least 2 ns after clk_core's (doc/integration.rst, Scan). No clk_ring register that feeds a clk_core register changes before the latter has captured, since 2 ns exceeds clk_core's greatest insertion delay less clk_ring's least (217 ps at SS). Every clk_ring register that reads a clk_core register takes the value of clk_core's capture edge: the one-period bound above brings it within 1,218 ps of that edge (384 ps of tree and 833 ps at SS), and clk_ring's edge reaches its registers 2,167 ps after it at the earliest. A hold check at one common edge describes neither, so the crossings get none.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same for the ring side.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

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
