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
set fill_window_x [expr {round(10.0 * $dbu)}]
set fill_window_y [expr {round(10 * 0.27 * $dbu)}]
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

# TOUCHED WIRES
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

# SITES UNDER FREE METAL
# A new cell whose pins lie under another net's wire on M1 to M3 makes the router move that wire.
# Each new cell therefore takes the free site near its place with the least such wire over it,
# clock wire counted ten times, and the nearest among equals.
set bin [expr {round(1.0 * $dbu)}]
set wire_bins [dict create]
set windows {}
foreach cell $new_cells {
  lassign [$cell getLocation] cx cy
  lappend windows [list [expr {$cx - $fill_window_x - $bin}] [expr {$cy - $fill_window_y - $bin}] \
    [expr {$cx + 2 * $fill_window_x}] [expr {$cy + $fill_window_y + 2 * $bin}]]
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set weight [expr {[$net getSigType] eq "CLOCK" ? 10 : 1}]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {M1 M2 M3}} {
      continue
    }
    set box [$shape getBox]
    set inside 0
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {[$box xMax] >= $wx1 && [$box xMin] <= $wx2 && [$box yMax] >= $wy1 && [$box yMin] <= $wy2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $weight]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend wire_bins "$bx,$by" $rect
      }
    }
  }
}

proc metal_over {x1 y1 x2 y2} {
  global bin wire_bins
  set area 0
  set seen {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $wire_bins "$bx,$by"]} {
        continue
      }
      foreach rect [dict get $wire_bins "$bx,$by"] {
        if {[dict exists $seen $rect]} {
          continue
        }
        dict set seen $rect 1
        lassign $rect rx1 ry1 rx2 ry2 weight
        set dx [expr {min($x2, $rx2) - max($x1, $rx1)}]
        set dy [expr {min($y2, $ry2) - max($y1, $ry1)}]
        if {$dx > 0 && $dy > 0} {
          set area [expr {$area + $weight * $dx * $dy}]
        }
      }
    }
  }
  return $area
}

set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach cell $new_cells {
  lassign [$cell getLocation] tx ty
  set width [[$cell getMaster] getWidth]
  set best {}
  dict for {y segments} $rows {
    if {abs($y - $ty) > $fill_window_y} {
      continue
    }
    foreach row $segments {
    lassign $row row_x1 row_x2 orient site
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set x_first [expr {max($row_x1, $row_x1 + (($tx - $fill_window_x - $row_x1) / $site) * $site)}]
    for {set x $x_first} {$x + $width <= min($row_x2, $tx + $fill_window_x)} {incr x $site} {
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set cost [list [metal_over $x $y [expr {$x + $width}] [expr {$y + $row_height}]] \
        [expr {abs($x - $tx) + abs($y - $ty)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
          || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [concat $cost $x $y $orient]
      }
    }
    }
  }
  if {$best eq ""} {
    error "ECO: no free site for [$cell getName] within the window"
  }
  lassign $best metal distance x y orient
  $cell setLocation $x $y
  $cell setOrient $orient
  dict lappend taken $y [list $x [expr {$x + $width}]]
  puts [format "ECO: %s on a site with %.4f um2 of other wire over it, %.2f um from its load" [$cell getName] \
    [expr {double($metal) / $dbu / $dbu}] [expr {double($distance) / $dbu}]]
}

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
# The touched nets are routed first and without timing, so that they keep to their guides and
# shun the wires of other nets. They are short and have hundreds of picoseconds to spare.
puts "ECO: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports_dir/9_eco1_congestion.rpt
detailed_route -output_drc $reports_dir/9_eco1_drc.rpt -verbose 1 -no_timing -first_nets [list [dict keys $touched]]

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
