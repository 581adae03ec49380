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

# LOOPS
# Each lane fails on a negative slack, and on an SLVT share of its loop cells above the cap.
source $flow_dir/loops.tcl
set rows {}
set failed 0
set lane 0
foreach loop [merge_loops] {
  set bank [dict get $loop bank]
  set paths [find_timing_paths -from [dict get $loop starts] -to [dict get $loop ends] -path_delay max \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "lane $lane: no timed path from $bank back to its write pins"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]

  set slvt 0
  foreach cell [dict get $loop cells] {
    incr slvt [is_slvt $cell]
  }
  set loop_cells [llength [dict get $loop cells]]
  set share [expr {100.0 * $slvt / max(1, $loop_cells)}]
  lappend rows [format "%-4d %-38s %8.1f %6d %6.1f   %s -> %s" $lane $bank $slack $loop_cells $share $start $end]
  if {$slack < 0 || $share > 100 * $slvt_share_max} {
    incr failed
  }
  incr lane
}

# OTHER HARD LOOPS
set hard_rows {}
foreach loop [hard_loops] {
  set registers [dict get $loop registers]
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "[dict get $loop name]: no timed path among its [llength $registers] registers"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  lappend hard_rows [format "%-43s %8.1f %6d   %s -> %s" [dict get $loop name] $slack [llength $registers] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failed
  }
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
  [list "" [format "%-43s %8s %6s   %s" "other hard loop" "slack ps" flops "worst path"]] \
  $hard_rows \
  [list "" [format "block: %d cells, %.1f%% SLVT (at most %.0f%%)" $cells $block_share [expr {100 * $slvt_share_max}]]]] {
  puts $line
  puts $report $line
}
close $report

if {$failed > 0 && !$::env(LOOP_REPORT_ONLY)} {
  puts "loop report: $failed items fail"
  exit 1
}
