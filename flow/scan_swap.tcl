set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $scan_flop_pattern $master_name -> drive vt]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused] > 0} {
  error "[llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}

# The twin has two more pins, so each flop is made anew under its own name. Scan inputs
# stay open until the chains are stitched after global placement.
foreach inst $flops {
  regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster [format $scan_twin_format $drive $vt]]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
}
# The new instances come without supply connections.
global_connect
puts "scan flops swapped: [llength $flops]"
