set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# FINAL LAYOUT AT ONE CORNER
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$buffer_master.lef
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# COMMITTED CONSTRAINTS
# They are read after the parasitics and with the tree marked as built, as sign-off reads them,
# so that the port budgets count from the same reference registers and clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_RAW)

set facts [open $::env(HANDOFF_FACTS) w]

# REFERENCE REGISTERS
# A port delay with a reference pin counts from that pin's clock arrival, the late one for -max
# and the early one for -min.
set source [open $::env(HANDOFF_RAW)]
set text [read $source]
close $source
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
  regexp -- {\{([^\}]+)\}} $reference -> name
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $name]]
  set found 0
  foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report] {
    puts $facts [join [list reference $name $clock $early $late] \t]
    incr found
  }
  if {$found != 1} {
    error "no single rising clock arrival at the reference pin $name:\n$report"
  }
}

# SLACK WITH THE COMMITTED CONSTRAINTS
# The hand-off constraints are timed against these.
source [file join [file dirname [info script]] worst_slack.tcl]
write_worst_slack $facts
close $facts
