set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# DESIGN AT THE SLOW CORNER
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$buffer_master.lef
foreach vt {RVT LVT SLVT} {
  foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform_dir/lib/NLDM/$bank_master.lib
read_liberty $platform_dir/lib/NLDM/$buffer_master.lib
read_def $::env(LOOP_DEF)
source $platform_dir/setRC.tcl
if {$::env(LOOP_SPEF) ne ""} {
  read_spef $::env(LOOP_SPEF)
}

# With --clock-tree the clocks are propagated, and the port budgets count from the registers'
# mean clock arrival, as after the tree. The parasitics are read first, as sign-off reads them.
if {$::env(LOOP_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(LOOP_SDC)
if {$::env(LOOP_SPEF) eq ""} {
  estimate_parasitics -placement
}

proc is_slvt {cell} {
  return [string match *_SL [get_property $cell ref_name]]
}

# LOOPS
# A lane's loop ends at its bank's write pins and at the lane registers that take the bank's
# read data in the same cycle (the forwarding registers). It starts at the bank's read port
# and at every register of the lane.
proc pins_named {cell patterns} {
  set found {}
  set prefix_length [string length [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    set port [string range [get_full_name $pin] [expr {$prefix_length + 1}] end]
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

set banks {}
foreach cell [get_cells -filter "ref_name==$bank_master" *] {
  lappend banks [list [get_full_name $cell] $cell]
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != $bank_count} {
  error "expected $bank_count banks, found [llength $banks]"
}

set registers [all_registers -cells]
set rows {}
set failed 0
set lane 0
foreach item $banks {
  lassign $item bank bank_cell
  set lane_prefix [join [lrange [split $bank .] 0 end-2] .]
  set lane_registers {}
  set in_lane [dict create]
  foreach cell $registers {
    if {[string first "$lane_prefix." [get_full_name $cell]] == 0 && $cell ne $bank_cell} {
      lappend lane_registers $cell
      dict set in_lane $cell 1
    }
  }
  set write_pins [pins_named $bank_cell {wdata_in* wmask_in* waddr_in* wen_in}]
  set read_pins [pins_named $bank_cell {rdata_out*}]
  set forwarding {}
  foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
    if {[dict exists $in_lane [get_cells -of_objects $pin]]} {
      lappend forwarding $pin
    }
  }
  set starts [concat [list $bank_cell] $lane_registers]
  set ends [concat $write_pins $forwarding]
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "lane $lane: no timed path from $bank back to its write pins"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]

  set downstream [dict create]
  foreach cell [get_fanout -from [concat $read_pins [get_pins -of_objects $lane_registers -filter "direction==output"]] -only_cells -flat] {
    dict set downstream $cell 1
  }
  set loop_cells 0
  set slvt 0
  foreach cell [get_fanin -to $ends -only_cells -flat] {
    if {[dict exists $downstream $cell] && ![dict exists $in_lane $cell] && $cell ne $bank_cell} {
      incr loop_cells
      incr slvt [is_slvt $cell]
    }
  }
  set share [expr {100.0 * $slvt / max(1, $loop_cells)}]
  lappend rows [format "%-4d %-38s %8.1f %6d %6.1f   %s -> %s" $lane $bank $slack $loop_cells $share $start $end]
  if {$slack < 0} {
    incr failed
  }
  incr lane
}

# BLOCK
set cells 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  # Macros, taps, fill and decap cells hold no logic, so the share counts the placed cells alone.
  if {$master eq $bank_master || $master eq $buffer_master || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  incr slvt [is_slvt $cell]
}
set block_share [expr {100.0 * $slvt / max(1, $cells)}]
if {$block_share > 100 * $slvt_share_max} {
  incr failed
}

set report [open $::env(LOOP_OUT) w]
foreach line [concat \
  [list [format "%-4s %-38s %8s %6s %6s   %s" lane bank "slack ps" cells "SLVT %" "worst path"]] \
  $rows \
  [list [format "block: %d cells, %.1f%% SLVT (at most %.0f%%)" $cells $block_share [expr {100 * $slvt_share_max}]]]] {
  puts $line
  puts $report $line
}
close $report

if {$failed > 0 && !$::env(LOOP_REPORT_ONLY)} {
  puts "loop report: $failed items fail"
  exit 1
}
