set timing_corners [list $::env(SLACK_CORNER)]
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment

# PARASITICS
switch $::env(SLACK_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    global_route
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(SLACK_PARASITICS)
  }
}

# ENDPOINTS
set ends [all_registers -data_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$bank_master || ref_name==$buffer_master" *]] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
    lappend ends $pin
  }
}
set side [expr {[info exists ::env(SLACK_SIDE)] ? $::env(SLACK_SIDE) : "min"}]
set out [open $::env(SLACK_OUT) w]
set count 0
foreach pin $ends {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    continue
  }
  puts $out "[string map {\\ {}} [get_full_name $pin]]\t$slack"
  incr count
}
foreach port [all_outputs] {
  set slack [get_property $port slack_$side]
  if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
    puts $out "[get_full_name $port]\t$slack"
    incr count
  }
}
close $out
if {$count == 0} {
  error "no endpoint has a slack"
}
puts "slacks ($side) of $count endpoints written"
