source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design pme
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[$db findMaster $tap_master] getSite] getHeight]) / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set master [$db findMaster [format $scan_twin_format $drive $vt]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$bank_master || ref_name==$buffer_master" *]] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
    incr macro_inputs
  }
}
set sinks [llength [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]]

# ALLOWANCE
# Hold cells and the clock tree come after placement, and spare cells with it, so their area is
# reserved now. The hold and tree figures are those that release 1.1 measured.
set hold_area [expr {$macro_inputs * $hold_area_per_macro_input}]
set tree_area [expr {$sinks * $tree_area_per_sink}]
set spare_area 0.0
dict for {name count} $spare_mix {
  set spare_area [expr {$spare_area + $spare_groups * $count * [master_area [$db findMaster $name]]}]
}
set tap_share [expr {[master_area [$db findMaster $tap_master]] / ($tap_distance * $row_height)}]

# OUTLINE
# Once frozen, the outline is kept for integration, and a netlist whose cells would need more rows
# at the planned utilization stops here. Before the freeze the layout keeps the earlier outline
# and reports the rows that the cells would need.
set planned_area [expr {($cell_area + $hold_area + $tree_area + $spare_area + $macro_area) / ($core_utilization - $tap_share)}]
set planned_rows [expr {round(sqrt($planned_area / $core_aspect) / $row_height)}]
if {$planned_rows > $core_rows} {
  set message "the cells need $planned_rows rows at [expr {100 * $core_utilization}]% utilization, the outline has $core_rows"
  if {$outline_frozen} {
    error $message
  }
  puts "outline not frozen: $message"
}
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height * $core_aspect / $macro_grid_x) * $macro_grid_x}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "cells %.1f um2, macros %.1f um2 (%d inputs), hold allowance %.1f um2, tree allowance %.1f um2 (%d sinks), spare cells %.1f um2, taps %.2f%%" \
  $cell_area $macro_area $macro_inputs $hold_area $tree_area $sinks $spare_area [expr {100 * $tap_share}]]
puts [format "core %.3f x %.3f um (%d rows, %d planned), die %.3f x %.3f um" $core_width $core_height $rows $planned_rows $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc find_macros {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return $found
}

set core_x $die_margin
set core_y $die_margin
set bank_width [expr {double([[$db findMaster $bank_master] getWidth]) / $dbu}]
set bank_y [snap [expr {$core_y + $bank_offset_south}] $macro_grid_y]
set lane 0
foreach name [find_macros $bank_master $bank_count] {
  set pair_x [expr {$core_x + $bank_offset_west + ($lane / 2) * (2 * $bank_width + $bank_pair_gap + $bank_pair_spacing)}]
  if {$lane % 2 == 0} {
    set x $pair_x
    set orient MY
  } else {
    set x [expr {$pair_x + $bank_width + $bank_pair_gap}]
    set orient R0
  }
  set x [snap $x $macro_grid_x]
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient -exact
  puts [format "lane %d bank %s at (%.3f, %.3f) %s" $lane $name $x $bank_y $orient]
  incr lane
}
set bank_row_east [expr {$x + $bank_width}]

# Buffer A faces buffer B across the reread channel, both with their pins towards it.
set buffer_width [expr {double([[$db findMaster $buffer_master] getWidth]) / $dbu}]
set buffer_height [expr {double([[$db findMaster $buffer_master] getHeight]) / $dbu}]
set buffer_y [snap [expr {$core_y + $buffer_offset_south}] $macro_grid_y]
set buffer_b_x [expr {floor(($core_x + $core_width - $buffer_offset_east - $buffer_width) / $macro_grid_x) * $macro_grid_x}]
set buffer_a_x [snap [expr {$buffer_b_x - $buffer_channel - $buffer_width}] $macro_grid_x]
if {$buffer_a_x - $macro_halo < $bank_row_east + $macro_halo || $buffer_y + $buffer_height > $core_y + $core_height} {
  error "the segment buffers do not fit east of the bank row in a $core_width x $core_height um core"
}
lassign [find_macros $buffer_master $buffer_count] buffer_a buffer_b
place_macro -macro_name $buffer_a -location [list $buffer_a_x $buffer_y] -orientation MY -exact
place_macro -macro_name $buffer_b -location [list $buffer_b_x $buffer_y] -orientation R0 -exact
puts [format "buffer A %s at (%.3f, %.3f) MY" $buffer_a $buffer_a_x $buffer_y]
puts [format "buffer B %s at (%.3f, %.3f) R0" $buffer_b $buffer_b_x $buffer_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the ends of the reread channel, so that the
# buses into it find tracks there. Legalization may still use the rows.
proc mouth_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set channel_x1 [expr {$buffer_a_x + $buffer_width + $macro_halo}]
set channel_x2 [expr {$buffer_b_x - $macro_halo}]
mouth_blockage $channel_x1 $buffer_y $channel_x2 [expr {$buffer_y + $mouth_depth}]
mouth_blockage $channel_x1 [expr {$buffer_y + $buffer_height - $mouth_depth}] $channel_x2 [expr {$buffer_y + $buffer_height}]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/taps.tcl

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
source $flow_dir/pins.tcl

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
write_verilog $results_dir/2_floorplan.v
