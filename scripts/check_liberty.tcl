# MODEL
set library_file $::env(CHECK_LIB)
read_liberty $library_file
set cells [get_lib_cells */pme]
if {[llength $cells] != 1} {
  error "$library_file: expected one cell pme, found [llength $cells]"
}
set cell [lindex $cells 0]

# PORTS AND ARCS
# A bus counts by its bits. Every timing group of the file must be held as an arc.
set bits 0
set declarations {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set indexes {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[([0-9]+)\]$} [get_name [$members next]] -> index
      lappend indexes $index
      incr bits
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] "
  } else {
    incr bits
  }
  lappend declarations [list $direction $range [get_name $port]]
}
$iterator finish
set arcs [$cell timing_arc_sets]
set roles [dict create]
foreach arc $arcs {
  dict incr roles [$arc role]
}
set source [open $library_file]
set groups [regexp -all -- {timing\s*\(\s*\)\s*\{} [read $source]]
close $source

# CLOCK TO OUTPUT
# The model is placed in a wrapper and timed from clocks of zero slew at its pins into the SDC's
# 4 fF load. The latest output of each clock gives its clock-to-output time. The clocks must be
# propagated, as at a top after its tree: with ideal clocks the timer takes the model's clock
# tree arcs out of the clock-to-output.
set wrapper [file rootname $::env(CHECK_OUT)]_wrapper.v
set channel [open $wrapper w]
puts $channel "module pme_wrapper ([join [lmap item $declarations {lindex $item 2}] {, }]);"
foreach item $declarations {
  lassign $item direction range name
  puts $channel "  $direction $range$name;"
}
puts $channel "  pme u_pme ([join [lmap item $declarations {format {.%s(%s)} [lindex $item 2] [lindex $item 2]}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design pme_wrapper

set clocks {clk_core clk_ring}
foreach clock $clocks {
  create_clock -name $clock -period 20000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load 4 [all_outputs]
set lines [list [join [list ports $bits] \t] [join [list arcs [llength $arcs] $groups] \t]]
dict for {role count} $roles {
  lappend lines [join [list role $role $count] \t]
}
foreach clock $clocks {
  set latest ""
  foreach output [all_outputs] {
    set_output_delay 0 -clock $clock $output
  }
  foreach path [find_timing_paths -path_delay max -from [get_clocks $clock] -to [all_outputs] -group_path_count 1 \
      -endpoint_path_count 1] {
    set latest [list [get_property [lindex [get_property $path points] end] arrival] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach output [all_outputs] {
    unset_output_delay -clock $clock $output
  }
  if {$latest eq ""} {
    error "$library_file: no arc from $clock reaches an output"
  }
  lappend lines [join [concat clock_to_output $clock $latest] \t]
}
set report [open $::env(CHECK_OUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
