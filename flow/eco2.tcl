source [file join [file dirname [info script]] load.tcl]

read_db $::env(ECO_START_ODB)
source $::env(ECO_PLAN)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# STATE BEFORE
# Every cell's master, place and orientation, which a metal-only change keeps.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set states_before [cell_states]
global_route -start_incremental

# CONNECTIONS
# Each pin leaves the net that the plan found it on, a spare input its group's tie-low net, and
# joins its function net. Any other net on the pin means the plan is stale. Spare cells and their
# tie nets are dont_touch, which is lifted for the edit and set again after it.
set touched [dict create]
set protected {}
foreach name $eco_spares {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend protected $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend protected $net
    }
  }
}
foreach entry $eco_connections {
  lassign $entry inst_name pin old_net new_net
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[net_of $iterm] ne $old_net} {
    error "ECO: $inst_name/$pin is on '[net_of $iterm]', the plan expects '$old_net'"
  }
  if {$old_net ne ""} {
    $iterm disconnect
    dict set touched $old_net 1
  }
  set net [$block findNet $new_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new_net]
  }
  $iterm connect $net
  dict set touched $new_net 1
}

foreach object $protected {
  $object setDoNotTouch 1
}

# LOGIC LEFT WITHOUT A LOAD
# A driver whose every load moved keeps its place and its input, and its output is opened. The
# empty net goes, so that no stub of it stays in the routing.
set removed_nets 0
foreach entry $eco_unloaded {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[net_of $iterm] ne $net_name} {
    error "ECO: $inst_name/$pin is on '[net_of $iterm]', the plan expects '$net_name'"
  }
  set net [$iterm getNet]
  $iterm disconnect
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "ECO: $net_name still has pins once $inst_name/$pin leaves it"
  }
  odb::dbNet_destroy $net
  dict unset touched $net_name
  incr removed_nets
  puts "ECO: $inst_name ([[[$block findInst $inst_name] getMaster] getName]) drives nothing now;\
    its output is open and $net_name is removed"
}

# TOUCHED WIRES
# Only nets that gained or lost a pin lose their wires and are routed again.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set channel [open $eco_dir/rerouted_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
puts "ECO: [llength $eco_connections] pins moved, [llength $eco_spares] spare cells used,\
  [llength $rerouted] nets to route, $removed_nets net removed"

# ROUTE
global_route -end_incremental -congestion_report_file $reports_dir/9_eco2_congestion.rpt
detailed_route -output_drc $reports_dir/9_eco2_drc.rpt -verbose 1 -no_timing -first_nets [list $rerouted]

# BASE LAYERS
# No cell may change its master, place, orientation or status.
set changed {}
dict for {name state} [cell_states] {
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $states_before] != [llength [$block getInsts]]} {
  error "ECO: [llength $changed] cells changed: [lrange $changed 0 9]"
}
global_connect

# USED SPARE CELLS
set channel [open $eco_dir/eco_spares.tsv w]
puts $channel "# name\tcell\tpin\tnet"
foreach name $eco_spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [net_of $iterm]
    puts $channel "$name\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t[expr {$net eq {} ? {-} : $net}]"
  }
}
close $channel

# DATABASE
# Written for timing first. The make rule commits it to the final folder once every edited end
# point keeps its floors.
write_db $eco_dir/pme.odb
write_def $eco_dir/pme.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/pme.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/pme.spef
