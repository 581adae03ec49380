set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/stage.tcl

read_db $results_dir/3_place.odb
read_sdc -mode func $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set start [clock seconds]
set cells_before [standard_cell_count]

# SRAM CLOCK PINS
# The tree builder would balance the macro clock pins as sinks of their own and clock the
# SRAMs far ahead of their logic. Their pins are taken off the clock net here and fed from
# the register tree afterwards.
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$bank_master || ref_name==$buffer_master" *]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off their nets: [llength $macro_clock_pins]"

# CLOCK TREE
# The tree builder sizes its leaf buffers very differently from one sink cluster span to the
# next, and the clock power follows the buffers' size more than their number. The make rule
# builds the tree at each span of clock_cluster_spans in a session of its own (CLOCK_TREE_TRIAL
# names the file for the area of its clock buffers), and the stage then takes the span with the
# least area (CLOCK_CLUSTER_SPAN; auto is the builder's own choice).
set span $::env(CLOCK_CLUSTER_SPAN)
set options [expr {$span eq "auto" ? {} : [list -sink_clustering_max_diameter $span]}]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$options
if {[info exists ::env(CLOCK_TREE_TRIAL)]} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set master [[$driver getInst] getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set channel [open $::env(CLOCK_TREE_TRIAL) w]
  puts $channel [format "%s\t%.2f" $span $area]
  close $channel
  exit
}
puts "clock tree built at a cluster span of $span"
write_db $results_dir/4_1_tree.odb

# MACRO CLOCK PINS
# Each macro gets a clock buffer of its own, fed from the net two levels above the nearest
# leaf, because the buffer's delay into the 25 fF pins and its wire already take about one
# level. Only buffered, upright branches without a clock gate are taken.
proc upright_leaf_drivers {root} {
  set drivers {}
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
          if {[string match *DFF* $master] || [string match SDF* $master]} {
            set register_net($net) $inverted
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      }
    }
    set front $next
  }
  foreach {net inverted} [array get register_net] {
    set driver [$net getFirstOutput]
    if {$inverted || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend drivers [$driver getInst]
  }
  return $drivers
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set pins_by_macro [dict create]
foreach item $macro_clock_pins {
  lassign $item iterm root
  dict lappend pins_by_macro [[$iterm getInst] getName] $item
}
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer_master]
set drivers_by_root [dict create]
dict for {name items} $pins_by_macro {
  lassign [lindex $items 0] iterm root
  if {![dict exists $drivers_by_root $root]} {
    dict set drivers_by_root $root [upright_leaf_drivers $root]
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best NULL
  foreach driver [dict get $drivers_by_root $root] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no upright leaf buffer of [$root getName] for $name"
  }
  set feed [input_net $best]
  set upper [$feed getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set feed [input_net [$upper getInst]]
  }
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clkbuf_[$iterm getId]"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts [format "%s: %d clock pins on %s, fed from %s (leaf buffer %.1f um away)" $name [llength $items] \
    [$buffer getName] [$feed getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# PORT BUDGETS
# The port delays now take the register nearest the mean clock arrival as reference.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $reports_dir/4_cts_tree.rpt "after the tree, before repair" $start $cells_before

# SCAN CHAINS
# The chains are stitched again along the tree's leaves, now that the clock arrivals are known.
set dbu [$block getDbUnitsPerMicron]
set scan_order leaves
set scan_chain_file scan_chains_cts.json
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin
repair_timing -setup -setup_margin $setup_slack_margin -skip_pin_swap
repair_hold $hold_margin_cts

# INPUT HOLD CELLS
# A sample input reaches its capture register through the port buffer and one hold cell. The port
# buffer takes the hold cell's master and its load, and the hold cell goes, which saves a cell on
# each such input. The hold repair that follows mends any end that the change leaves short.
set merged 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffer_out [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set middle [$buffer_out getNet]
  set hold_loads [lmap iterm [$middle getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $hold_loads] != 1 || [llength [$middle getBTerms]] > 0} {
    continue
  }
  set hold [[lindex $hold_loads 0] getInst]
  if {![regexp {^hold[0-9]+$} [$hold getName]] || [lsearch -exact $hold_delay_cells [[$hold getMaster] getName]] < 0} {
    continue
  }
  set hold_out [lindex [lmap iterm [$hold getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set load_net [$hold_out getNet]
  set master [$hold getMaster]
  $buffer_out disconnect
  odb::dbInst_destroy $hold
  odb::dbNet_destroy $middle
  $buffer_out connect $load_net
  $buffer swapMaster $master
  incr merged
}
puts "input port buffers that took over their hold cell: $merged"
estimate_parasitics -placement
repair_hold $hold_margin_cts
repair_shift_hold {estimate_parasitics -placement} $hold_margin_cts
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage $reports_dir/4_cts.rpt "after repair" $start $cells_before
foreach corner $timing_corners {
  report_clock_skew -corner $corner -digits 1 > $reports_dir/4_cts_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 1 >> $reports_dir/4_cts_skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/4_cts_hold_paths.rpt

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
write_verilog $results_dir/4_cts.v
