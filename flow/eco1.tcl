set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/stage.tcl

read_db $::env(ECO_START_ODB)
source $::env(ECO_PLAN)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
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
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set cells_before [standard_cell_count]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc pin_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

# STATE BEFORE
# Every start cell keeps its placement status, and all but the new cells are locked while the new
# ones are legalized.
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# REWIRE
# The end points leave their old cones first, so that the old nets can be checked below.
set touched [dict create]
foreach entry $eco_rewire {
  lassign $entry inst_name pin old_net new_net
  set iterm [pin_of $inst_name $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    error "ECO: $inst_name/$pin is on [[$iterm getNet] getName], the plan expects $old_net"
  }
  $iterm disconnect
  dict set touched $old_net 1
}

# NEW CELLS
set new_cells {}
foreach entry $eco_add {
  lassign $entry name master_name x y pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    if {$net_name eq ""} {
      continue
    }
    [$inst findITerm $pin] connect [find_net $net_name]
    dict set touched $net_name 1
  }
  lappend new_cells $inst
}
foreach entry $eco_rewire {
  lassign $entry inst_name pin old_net new_net
  [pin_of $inst_name $pin] connect [find_net $new_net]
  dict set touched $new_net 1
}

# OLD CONES
# The plan lists the cells whose every load is gone. Each one is checked for loads again here, on
# the database.
foreach name $eco_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getName] ni $eco_remove} {
          error "ECO: $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "ECO: $name still drives a port"
      }
    }
    dict set touched [$net getName] 1
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
puts "ECO: [llength $eco_rewire] end points rewired, [llength $new_cells] cells added, [llength $eco_remove] removed,\
  $emptied nets left empty and removed"

# ROOM FOR THE NEW CELLS
# Fill is taken out only around the places that the plan gives, so that the legalizer finds free
# sites next to the loads and the rest of the fill stays as it was.
set fill_window_x [expr {round(6.0 * $dbu)}]
set fill_window_y [expr {round(6 * 0.27 * $dbu)}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  lassign [$inst getLocation] fx fy
  foreach cell $new_cells {
    lassign [$cell getLocation] cx cy
    if {abs($fx - $cx) <= $fill_window_x && abs($fy - $cy) <= $fill_window_y} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "ECO: $fill_removed fill cells taken out around the new cells"

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name] && [$inst getPlacementStatus] ne [dict get $status_before $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "ECO: placement status changed on [llength $moved] start cells: [lrange $moved 0 9]"
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts [format "ECO: %s %s at (%.3f, %.3f)" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTE
# Only the touched nets lose their wires. The rest of the block keeps its routing.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports_dir/9_eco1_congestion.rpt

# The router may move wires of neighbouring nets to make way for the new ones (runs/eco1.rst).
detailed_route -output_drc $reports_dir/9_eco1_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE
write_db $eco_dir/pme.odb
write_def $eco_dir/pme.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/pme.v

# TIMING
# The stage repairs nothing when every scene keeps the release's floors: hold slack_floor at both
# corners, setup above zero, and no slew, capacitance or fanout limit broken.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/pme.spef
read_spef $eco_dir/pme.spef
report_stage $reports_dir/9_eco1.rpt "after the functional ECO, extracted" $start $cells_before
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/9_eco1_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/9_eco1_hold_paths.rpt
set eco_pins {}
foreach cell $new_cells {
  lappend eco_pins {*}[get_pins -of_objects [get_cells [$cell getName]]]
}
report_checks -through $eco_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports_dir/9_eco1_new_paths.rpt
report_checks -through $eco_pins -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports_dir/9_eco1_new_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_eco1_limits.rpt
set misses {}
foreach scene $timing_scenes {
  if {[worst_slack -max -corner $scene] < 0} {
    lappend misses "setup in $scene"
  }
  if {[worst_slack -min -corner $scene] < $hold_slack_floor} {
    lappend misses "hold in $scene"
  }
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$limit_misses > 0} {
  lappend misses "$limit_misses slew, capacitance or fanout limits"
}
if {[llength $misses] > 0} {
  error "after the functional ECO: [join $misses {, }]"
}
