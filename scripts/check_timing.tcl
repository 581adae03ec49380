# HAND-OFF NETLIST AT ONE CORNER
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design pme
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# SLACK
source [file join [file dirname [info script]] worst_slack.tcl]
set facts [open $::env(CHECK_FACTS) w]
write_worst_slack $facts
close $facts
report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end
