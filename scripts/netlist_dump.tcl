# Writes one line for each instance (name, cell, then pin, direction and net for each pin) and one
# for each port, from a netlist linked against the kit's slow libraries and the SRAM views.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $env(DUMP_NETLIST)
link_design $env(DUMP_TOP)

set out [open $env(DUMP_OUT) w]
foreach inst [get_cells *] {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    set direction [sta::pin_direction $pin]
    if {$direction eq "internal"} {
      continue
    }
    set net [$pin net]
    lappend pins [get_name $pin] $direction [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
  }
  puts $out [list cell [get_full_name $inst] [get_property $inst ref_name] $pins]
}
foreach port [get_ports *] {
  puts $out [list port [get_full_name $port] [sta::port_direction $port]]
}
close $out
