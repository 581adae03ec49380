set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/stage.tcl

read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

set start [clock seconds]
set cells_before [standard_cell_count]

# GLOBAL ROUTE
global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $reports_dir/5_1_global.rpt "after global route" $start $cells_before

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin
repair_timing -setup -setup_margin $setup_margin_route -skip_pin_swap
repair_hold $hold_margin_route
repair_shift_hold {estimate_parasitics -global_routing} $hold_margin_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage $reports_dir/5_1_repaired.rpt "after repair on global routes" $start $cells_before
write_db $results_dir/5_1_global.odb

# ANTENNAS
# The technology LEF of this kit carries no antenna rules, so the check finds nothing to repair
# unless the rules change.
set antenna_nets [check_antennas -report_file $reports_dir/5_1_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -verbose 1

# FILL
# Only the plain filler cells are used. The decap cells hold M1 shapes that can break spacing to
# the routed pins.
filler_placement $fill_cells
check_placement -verbose
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# REPORTS
# Extraction comes after the databases are written, because it drops the router's patches.
report_wire_length -summary > $reports_dir/5_route_wire.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef
read_spef $results_dir/5_route.spef
report_stage $reports_dir/5_route.rpt "after detailed route, extracted" $start $cells_before
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/5_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/5_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_route_limits.rpt
