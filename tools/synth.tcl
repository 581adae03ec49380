lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]

# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
# The SRAM views count in ns and pF, so they come after the cells, which set the units.
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# CELLS
# Every flop must have a scan twin of the same output polarity, so only DFFHQNx1 to x3 remain.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $threads

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top pme {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as instantiated, also one that synthesis could prove always open.
set_dont_touch [get_cells -of_objects [get_pins -hierarchical */GCLK]]

# The test-mode bypass of each reset synchronizer keeps a net of its own. Merged into one gate with
# the synchronized reset, it hides from case analysis, and the reset pin then reaches every register
# in functional timing and in the crossing check.
set_dont_touch [get_nets {u_core_reset.bypass u_ring_reset.bypass}]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/pme.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 8 > $out_dir/paths.txt

set counts [dict create cells 0 macros 0 flops 0 clock_gates 0 R 0 L 0 SL 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set kind [expr {[get_property $cell is_macro] ? "macros" : "cells"}]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
    if {[regexp {^DFF} $master]} { dict incr counts flops }
    if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr counts $vt }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells [dict get $counts cells]"
puts $summary "cell_area_um2 [format %.1f [dict get $areas cells]]"
puts $summary "macros [dict get $counts macros]"
puts $summary "macro_area_um2 [format %.1f [dict get $areas macros]]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
foreach vt {R L SL} {
    puts $summary "vt_${vt}_pct [format %.1f [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts cells])}]]"
}
close $summary
