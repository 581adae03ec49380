proc db_flop {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc flop_pin {inst name} {
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {[string match */$name [get_full_name $pin]]} {
      return $pin
    }
  }
  error "[$inst getName] has no pin $name"
}

# DOMAINS
set domain [dict create]
set members [dict create]
foreach clock [list $scan_core_clock $scan_ring_clock] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by both $scan_core_clock and $scan_ring_clock"
    }
    dict set domain $inst $clock
    dict lappend members $clock $inst
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  error "[llength $loose] scan flops have no clock of either domain: [lrange $loose 0 9]"
}

# SYNCHRONIZER STAGES
# The first stage of every synchronizer stays directly ahead of its second stage and never
# ends a chain, so that its output reaches nothing but the second stage.
set first_stages [dict create]
set next_stage [dict create]
set is_second [dict create]
set first_stage_name [format {\.%s(\[[0-9]+\])?(\$.*)?$} $sync_first_stage]
dict for {inst clock} $domain {
  if {![regexp $first_stage_name [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set loads [get_fanout -from [flop_pin $inst QN] -endpoints_only -flat]
  set second [expr {[llength $loads] == 1 ? [db_flop [lindex $loads 0]] : "NULL"}]
  if {$second eq "NULL" || ![string match */D [get_full_name [lindex $loads 0]]]
      || ![dict exists $domain $second] || [dict get $domain $second] ne $clock} {
    error "synchronizer stage [$inst getName] drives more than the D pin of one flop of its own domain"
  }
  dict set first_stages $inst 1
  dict set next_stage $inst $second
  dict set is_second $second 1
}
if {[dict size $first_stages] == 0} {
  error "no synchronizer first stage ($sync_first_stage) found"
}
puts "synchronizer first stages: [dict size $first_stages]"

# ORDER BY LOCATION
# Units are single flops or synchronizer stages that stay together. They are taken in
# bands across the core, west to east and back, and the list is cut into chains.
proc units_in_order {flops} {
  global next_stage is_second scan_band_height dbu
  set keyed {}
  foreach inst $flops {
    if {[dict exists $is_second $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $next_stage [lindex $unit end]]} {
      lappend unit [dict get $next_stage [lindex $unit end]]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {int(([$box yMin] + [$box yMax]) / 2 / ($scan_band_height * $dbu))}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $unit]
  }
  set units {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend units [lindex $item 2]
  }
  return $units
}

proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set flops {}
  set done 0
  foreach unit $units {
    lappend flops {*}$unit
    incr done [llength $unit]
    if {$done >= round(double($total) * ([llength $chains] + 1) / $count) && [llength $chains] < $count - 1} {
      lappend chains $flops
      set flops {}
    }
  }
  lappend chains $flops
  return $chains
}

# Chains 0 to 6 take the clk_core flops in balanced lengths and chain 7 the clk_ring flops,
# so no chain crosses a domain and none needs a lockup latch.
set chains [split_units [units_in_order [dict get $members $scan_core_clock]] $scan_core_chains]
lappend chains {*}[split_units [units_in_order [dict get $members $scan_ring_clock]] 1]

# STITCH
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set tie_cells {}
set index 0
foreach flops $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set net [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The scan output was tied low in synthesis. Its port buffer now takes the last flop of
  # the chain, or else the port is moved onto that flop's output.
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  set inputs {}
  if {$driver ne "NULL"} {
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
  }
  if {[llength $inputs] == 1 && [llength [$port_net getITerms]] == 1} {
    set tie [[[lindex $inputs 0] getNet] getFirstOutput]
    [lindex $inputs 0] connect $net
  } else {
    set tie $driver
    $scan_out disconnect
    $scan_out connect $net
  }
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    lappend tie_cells [$tie getInst]
  }
  incr index
}

foreach cell [lsort -unique $tie_cells] {
  set net NULL
  foreach pin [$cell getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $cell
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# CHAIN FILE
# The list gives each chain's flops from scan input to scan output, for the shift
# simulation. Every scan flop stores its scan input inverted.
set file [open $results_dir/scan_chains.json w]
puts $file "\{\n  \"chains\": \["
set index 0
foreach flops $chains {
  set clock [dict get $domain [lindex $flops 0]]
  set names {}
  foreach inst $flops {
    lappend names "      \"[string map {\\ {}} [$inst getName]]\""
  }
  puts $file "    \{\n      \"index\": $index,\n      \"clock\": \"$clock\","
  set port_driver [[[$block findBTerm "$scan_out_port\[$index\]"] getNet] getFirstOutput]
  puts $file "      \"scan_in\": \"$scan_in_port\[$index\]\",\n      \"scan_out\": \"$scan_out_port\[$index\]\","
  puts $file "      \"scan_out_driver\": \"[[[$port_driver getInst] getMaster] getName]\","
  set firsts {}
  foreach inst $flops {
    if {[dict exists $first_stages $inst]} {
      lappend firsts "\"[string map {\\ {}} [$inst getName]]\""
    }
  }
  puts $file "      \"first_stages\": \[[join $firsts ", "]\],"
  puts $file "      \"length\": [llength $flops],\n      \"flops\": \[\n[join $names ",\n"]\n      \]"
  puts $file "    \}[expr {$index < [llength $chains] - 1 ? "," : ""}]"
  puts "chain $index: $clock, [llength $flops] flops"
  incr index
}
puts $file "  \]\n\}"
close $file
