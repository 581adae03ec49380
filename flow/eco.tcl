set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/stage.tcl

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)

# SHIFT SCENES
# The func mode holds scan_en at 0, so the slew of its tree is seen only in the shift mode.
# Sign-off judges it there, so the shift scenes take part in the checks and repairs below.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $timing_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $liberty_files $corner]
  lappend timing_scenes shift_$corner
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set start [clock seconds]
set cells_before [standard_cell_count]

proc extract {name} {
  global platform_dir results_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$name.spef
  read_spef $results_dir/$name.spef
}

# The state of each cell that detailed routing has to follow: master, orientation and place.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] $nets]
  }
  return $states
}

# MISSES
# Setup and hold are judged at both corners on extracted wires, and the limits of slew,
# capacitance and fanout on the slow one. Hold must keep hold_slack_floor, which covers the
# difference to sign-off. ECO_SETUP_TARGET and ECO_HOLD_TARGET (ps) raise the bar for a trial
# of this stage on a clean database.
extract 6_eco_before
report_stage $reports_dir/6_eco_before.rpt "routed, before the ECO" $start $cells_before
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : $setup_target_eco}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : $hold_slack_floor}]
proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
proc misses {} {
  global timing_scenes setup_target hold_target
  set misses {}
  foreach scene $timing_scenes {
    if {[worst_slack -max -corner $scene] < $setup_target} {
      lappend misses "setup in $scene"
    }
    if {[worst_slack -min -corner $scene] < $hold_target} {
      lappend misses "hold in $scene"
    }
  }
  if {[limit_misses] > 0} {
    lappend misses "[limit_misses] slew, capacitance or fanout limits"
  }
  return $misses
}

# ROUNDS
# Rerouting the touched nets moves the slack of their neighbours, so a round that leaves a miss
# is followed by another.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [misses]
  if {[llength $misses] == 0} {
    puts "ECO round $round: nothing misses"
    break
  }
  puts "ECO round $round: repairing [join $misses {, }]"

  # REPAIR
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin
  repair_timing -setup -setup_margin [expr {max($setup_target, $setup_slack_margin)}] -skip_pin_swap
  repair_hold [expr {max($hold_target, $hold_margin_eco)}]

  # Cells that the repair left alone are locked, so that legalizing moves only new and resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq
        [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # TOUCHED NETS
  # Every net on a new, removed, resized or moved cell loses its wires and is routed again.
  set after [cell_states]
  set touched [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name] || [lindex [dict get $after $name] 3] ne [lindex $state 3]} {
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO round $round: [dict size $touched] nets touched, $rewired of them lose their wires"
  global_route -end_incremental -congestion_report_file $reports_dir/6_eco_congestion_$round.rpt

  # ROUTE AND FILL
  detailed_route -output_drc $reports_dir/6_eco_drc_$round.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  extract 6_eco_round_$round
  report_stage $reports_dir/6_eco_round_$round.rpt "after ECO round $round, extracted" $start $cells_before
}

# LOOP VT SHARE
# The repair above reaches for SLVT wherever a path runs short, and the merge loop of lane 3 came
# out of an earlier run with 25.9% SLVT cells although it had 237 ps to spare. The swap comes
# last, so that no repair undoes it.
source $flow_dir/loops.tcl
puts "ECO: [swap_loop_slvt $loop_slvt_target $loop_swap_slack] merge loop cells swapped from SLVT to LVT"

write_db $results_dir/6_eco.odb
write_def $results_dir/6_eco.def

# REPORTS
extract 6_eco
report_stage $reports_dir/6_eco.rpt "after the ECO, extracted" $start $cells_before
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/6_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/6_eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_eco_limits.rpt
# A setup target above zero is an aim, and a miss of it is told. Hold below its floor, setup below
# zero and broken limits stop the flow.
set setup_target 0
set misses [misses]
if {[llength $misses] > 0} {
  error "after the ECO: [join $misses {, }]"
}
