set timing_corners [list $::env(TREE_CORNER)]
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
read_spef $::env(TREE_SPEF)

# SKEW AND INSERTION DELAY
# Latency runs from the clock port to each register's clock pin, so it includes the port buffer.
set out [open $::env(TREE_OUT) w]
foreach clock {clk_core clk_ring} {
  set sinks [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"]
  if {[llength $sinks] == 0} {
    error "no register pins on $clock"
  }
  set least ""
  set most ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$least eq "" || $arrival < $least} {
      set least $arrival
    }
    if {$most eq "" || $arrival > $most} {
      set most $arrival
      set latest [get_full_name $pin]
    }
  }
  puts $out [format "%s %s sinks %d latency %.1f to %.1f ps spread %.1f ps latest %s" $::env(TREE_CORNER) $clock \
    [llength $sinks] $least $most [expr {$most - $least}] $latest]
}
close $out

report_clock_skew -digits 1
report_clock_latency -digits 1
