source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $results_dir/3_1_global.odb

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
write_db $results_dir/3_2_scan.odb

# REPAIR
# The func constraints hold scan_en and test_mode by case analysis, which keeps both ports
# from port buffering and design repair. They are released for these two steps, because the
# shift mode times scan_en at every scan enable pin.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $max_fanout [current_design]
buffer_ports -inputs -outputs
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SCAN ENABLE TREE
# Later setup repairs see scan_en as a constant and removed buffers of this tree, which merged
# their loads past the fanout limit (65 loads after the clock tree stage), so the tree is kept as
# built here.
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
set kept 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "scan enable tree: $kept buffers kept"

# Pins and logic stay as synthesized, so that the equivalence proof of this netlist stays
# short. The slack at placement leaves room for it.
repair_timing -setup -setup_margin $setup_slack_margin -skip_pin_swap

# LOOP VT SHARE
# Synthesis and repair take SLVT cells freely, and the merge loop of lane 6 came out with 32.7%
# SLVT cells at 285 ps of slack. Loop cells with slack to spare go back to LVT.
source $flow_dir/loops.tcl
puts "merge loop cells swapped from SLVT to LVT: [swap_loop_slvt $loop_slvt_target $loop_swap_slack]"
write_db $results_dir/3_3_repair.odb

# DETAILED PLACEMENT
detailed_placement

# SPARE CELLS
# The groups are placed on the legalized cells, because legalization moved a level-finder
# register 8.7 um out of a bank's keep-out, beyond the reach of the group chosen for it at global
# placement. A second legalization then clears the groups' sites.
source $flow_dir/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set cells 0
set cell_area 0.0
set taps 0
set slvt 0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
    incr taps [expr {![$master isBlock]}]
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $reports_dir/3_place.rpt w]
foreach line [list \
  [format "runtime %d s" [expr {[clock seconds] - $start}]] \
  [format "core %.3f x %.3f um, die %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]] \
  [format "cells %d, area %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]] \
  [format "taps %d, macros and taps %.1f um2" $taps $fixed_area] \
  [format "utilization %.1f%%" [expr {100 * ($cell_area + $fixed_area) / $core_area}]] \
  [format "worst setup slack %s ps" [sta::format_time [sta::worst_slack_cmd max] 1]] \
  [format "total negative slack %s ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]]] {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_place_limits.rpt

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# CONGESTION ESTIMATE
# A global route on the placed cells shows the overflow that detailed routing will meet.
# Nothing of it is saved.
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_place_congestion.rpt
