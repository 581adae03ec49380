# HAND-OFF NETLIST AT ONE CORNER
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design pme
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set facts [open $::env(CHECK_FACTS) w]

# PARASITICS
# A driver that the SPEF leaves out may only be one that drives no load, such as an unused carry
# output or an SRAM read bit that the block ignores.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    error "the SPEF leaves out $name, which drives loads"
  }
}
puts $facts [join [list unannotated $unannotated] \t]

# SLACK
source [file join [file dirname [info script]] worst_slack.tcl]
write_worst_slack $facts
close $facts
report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end
