# A search frees the paths of the one before, so each is read at once.
proc describe_path {path} {
  set clock [get_property $path endpoint_clock]
  return [list [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst slack, start and end for setup and for hold, a line for each capturing clock: of the paths
# that end inside the block, of those that start at an input and of those that end at an output.
# Each path group is searched one path deeper than the block has outputs, so a path that ends
# inside is always among them.
proc write_worst_slack {channel} {
  set outputs [dict create]
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  set depth [expr {[dict size $outputs] + 1}]
  foreach side {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count $depth -endpoint_path_count 1 -sort_by_slack] {
      if {![dict exists $outputs [get_full_name [get_property $path endpoint]]]} {
        set line [describe_path $path]
        if {![dict exists $worst inside [lindex $line 0]]} {
          dict set worst inside [lindex $line 0] $line
        }
      }
    }
    foreach {kind ends} [list input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]] {
      foreach path [find_timing_paths -path_delay $side {*}$ends -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set line [describe_path $path]
        if {![dict exists $worst $kind [lindex $line 0]]} {
          dict set worst $kind [lindex $line 0] $line
        }
      }
    }
    foreach kind {inside input output} {
      if {![dict exists $worst $kind]} {
        error "no $side path found for $kind"
      }
      dict for {clock line} [dict get $worst $kind] {
        puts $channel [join [concat slack $side $kind $line] \t]
      }
    }
  }
}
