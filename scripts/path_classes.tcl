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
read_def $::env(CLASS_DEF)
source $platform_dir/setRC.tcl
if {$::env(CLASS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_spef $::env(CLASS_SPEF)
}
read_sdc $::env(CLASS_SDC)
if {$::env(CLASS_SPEF) eq ""} {
  estimate_parasitics -placement
}

# UNITS
# A pin belongs to the unit named by the first part of its instance name; ports are their own
# class by prefix, and repair buffers count with the unit they were named after or as "buffers".
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[llength [get_ports -quiet $name]] > 0} {
    return "port:[lindex [split $name _] 0]"
  }
  set first [lindex [split $name .] 0]
  if {[regexp {^(stats)\[(\d+)\]$} $first -> base]} {
    return $base
  }
  if {[string first . $name] < 0} {
    return "top"
  }
  return $first
}

# ENDPOINTS
# The worst path of each endpoint, all of them, with its start point's unit.
set classes [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(CLASS_SLACK_MAX)] {
  set slack [get_property $path slack]
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0 0 [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $classes $key] worst failing ends start end
  if {$slack < $worst} {
    set worst $slack
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
  }
  dict set classes $key [list $worst [expr {$failing + ($slack < 0)}] [expr {$ends + 1}] $start $end]
  incr count
}
if {$count == 0} {
  error "path classes: no endpoint below $::env(CLASS_SLACK_MAX) ps"
}

set rows {}
dict for {key value} $classes {
  lappend rows [concat [list $key] $value]
}
set report [open $::env(CLASS_OUT) w]
puts $report [format "%-34s %9s %7s %7s   %s" "class (start -> end)" "worst ps" failing "ends" "worst path"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row key worst failing ends start end
  puts $report [format "%-34s %9.1f %7d %7d   %s -> %s" $key $worst $failing $ends $start $end]
}
puts $report "endpoints below $::env(CLASS_SLACK_MAX) ps: $count"
close $report
