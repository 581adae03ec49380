set timing_corners [list $::env(TIMING_CORNER)]
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

# END POINTS
# One line a pin, instance and pin name. A pin that the database lacks, such as the new flop's in
# the frozen layout, is left out of that table.
set out [open $::env(TIMING_OUT) w]
set source [open $::env(TIMING_PINS)]
set count 0
set timed {}
while {[gets $source line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line inst_name pin_name
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
  if {[llength $pins] != 1} {
    continue
  }
  set setup [get_property $pins slack_max]
  set hold [get_property $pins slack_min]
  lappend timed $pins
  puts $out "$inst_name\t$pin_name\t$::env(TIMING_CORNER)\t$::env(TIMING_MODE)\t$setup\t$hold"
  incr count
}
close $source
close $out

# WHOLE BLOCK
# The worst setup and hold of the block in this scene, as the flow's stage reports give them.
set design [open $::env(TIMING_OUT).design w]
puts $design [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $design

# PATHS
# The worst setup and hold path to each end point, for the record.
if {$count > 0} {
  report_checks -to $timed -path_delay max -group_path_count [llength $timed] -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(TIMING_OUT).paths
  report_checks -to $timed -path_delay min -group_path_count [llength $timed] -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $::env(TIMING_OUT).paths
}
if {$count == 0} {
  error "no end point of the list is in the database"
}
puts "slacks of $count end points written"
