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
# Spare flops have their clock pins tied off and stay off the chains.
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain $inst]
      && ![string match $spare_prefix* [$inst getName]]} {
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
  set loads {}
  foreach load [get_fanout -from [flop_pin $inst QN] -endpoints_only -flat] {
    if {![string match */SI [get_full_name $load]]} {
      lappend loads $load
    }
  }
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

# ORDER BY CLOCK LEAF
# After the tree, units are taken a leaf net at a time, so that most hops see no skew. The next
# leaf is the nearest one, with a capture clock later than the launch clock by more than
# scan_hop_skew priced as extra distance, so that hops between leaves mostly run from a
# later-clocked flop to an earlier one. Arrivals are the early ones at the fast corner.
proc clock_arrival {inst} {
  return [get_property [flop_pin $inst CLK] arrival_min_rise]
}

proc units_by_leaf {flops} {
  global next_stage is_second scan_hop_skew scan_hop_price dbu
  set groups [dict create]
  foreach inst $flops {
    if {[dict exists $is_second $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $next_stage [lindex $unit end]]} {
      lappend unit [dict get $next_stage [lindex $unit end]]
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $unit
  }

  set leaves {}
  dict for {name units} $groups {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach unit $units {
      lassign [[lindex $unit 0] getLocation] ux uy
      set x [expr {$x + $ux / double($dbu)}]
      set y [expr {$y + $uy / double($dbu)}]
      set arrival [expr {$arrival + [clock_arrival [lindex $unit 0]]}]
    }
    set count [llength $units]
    lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}] $units]
  }

  # Start at the leaf nearest the south-west corner.
  set current 0
  set best ""
  foreach leaf $leaves {
    set distance [expr {[lindex $leaf 0] + [lindex $leaf 1]}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set start $current
    }
    incr current
  }
  set left [lreplace $leaves $start $start]
  set tour [list [lindex $leaves $start]]
  while {[llength $left] > 0} {
    lassign [lindex $tour end] x y arrival
    set best ""
    set index 0
    foreach leaf $left {
      lassign $leaf lx ly larrival
      set cost [expr {abs($lx - $x) + abs($ly - $y) + $scan_hop_price * max(0.0, $larrival - $arrival - $scan_hop_skew)}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set chosen $index
      }
      incr index
    }
    lappend tour [lindex $left $chosen]
    set left [lreplace $left $chosen $chosen]
  }

  # Within a leaf, nearest unit next from where the last one ended.
  set units {}
  set position [list 0 0]
  foreach leaf $tour {
    set pending [lindex $leaf 3]
    while {[llength $pending] > 0} {
      set best ""
      set index 0
      foreach unit $pending {
        lassign [[lindex $unit 0] getLocation] ux uy
        set distance [expr {abs($ux - [lindex $position 0]) + abs($uy - [lindex $position 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set chosen $index
        }
        incr index
      }
      set unit [lindex $pending $chosen]
      lappend units $unit
      set position [[lindex $unit end] getLocation]
      set pending [lreplace $pending $chosen $chosen]
    }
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
if {![info exists scan_order]} {
  set scan_order bands
}
set order_units [dict get {bands units_in_order leaves units_by_leaf} $scan_order]
set chains [split_units [$order_units [dict get $members $scan_core_clock]] $scan_core_chains]
lappend chains {*}[split_units [$order_units [dict get $members $scan_ring_clock]] 1]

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

# A chain starts on the net that reaches scan inputs from its port through the port buffer, and
# through any pair of inverters that repair put behind it.
proc chain_head {port} {
  set net [$port getNet]
  set inverted 0
  while {1} {
    set loads {}
    set scan_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        incr scan_loads [expr {[[$iterm getMTerm] getName] eq "SI"}]
      }
    }
    if {$scan_loads > 0 || [llength $loads] == 0} {
      if {$inverted} {
        error "[$port getName] reaches its scan input inverted on [$net getName]"
      }
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} $master]} {
      error "[$port getName] reaches [llength $loads] loads on [$net getName] ahead of any scan input"
    }
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set heads {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend heads [chain_head [$block findBTerm "$scan_in_port\[$index\]"]]
}

# RESTITCH
# A second stitch takes every scan input off its net first. Buffers that then drive nothing,
# such as repair buffers on the old scan nets, are removed after the new chains stand.
set restitch 0
dict for {inst clock} $domain {
  set pin [$inst findITerm SI]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    set restitch 1
  }
}

set tie_cells {}
set index 0
foreach flops $chains {
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set net [lindex $heads $index]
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

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

if {$restitch} {
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || ![has_loads [$iterm getNet]])} {
          lappend dead $inst
        }
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "buffers left without loads by the restitch, removed: $removed"
}

# CHAIN FILE
# The list gives each chain's flops from scan input to scan output, for the shift
# simulation. Every scan flop stores its scan input inverted.
if {![info exists scan_chain_file]} {
  set scan_chain_file scan_chains.json
}
set file [open $results_dir/$scan_chain_file w]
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

# HOPS
# Each hop between two flops of a chain, by the skew that its hold check sees.
if {$scan_order eq "leaves"} {
  set counts [dict create "same leaf" 0 "earlier capture" 0 "later capture within $scan_hop_skew ps" 0 \
    "later capture beyond $scan_hop_skew ps" 0]
  set worst 0.0
  foreach flops $chains {
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
      if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
        dict incr counts "same leaf"
        continue
      }
      set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
      set worst [expr {max($worst, $skew)}]
      if {$skew <= 0} {
        dict incr counts "earlier capture"
      } elseif {$skew <= $scan_hop_skew} {
        dict incr counts "later capture within $scan_hop_skew ps"
      } else {
        dict incr counts "later capture beyond $scan_hop_skew ps"
      }
    }
  }
  set report [open $reports_dir/4_scan_hops.rpt w]
  dict for {kind count} $counts {
    puts "scan hops, $kind: $count"
    puts $report "$kind: $count"
  }
  puts $report [format "largest capture delay: %.1f ps" $worst]
  close $report
}
