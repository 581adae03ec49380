# SPANS
# Pins are spread evenly over a span of the die edge in the order of their list, each on a
# track of its own.
proc place_pin_span {names x_min x_max edge_y} {
  global pin_layer pin_track_pitch pin_track_offset pin_min_spacing
  set count [llength $names]
  set pitch [expr {($x_max - $x_min) / $count}]
  if {$pitch < $pin_min_spacing} {
    error [format "%d pins do not fit between %.3f and %.3f um" $count $x_min $x_max]
  }
  set index 0
  foreach name $names {
    set x [expr {$x_min + ($index + 0.5) * $pitch}]
    set x [expr {$pin_track_offset + round(($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $edge_y] -force_to_die_boundary
    incr index
  }
}

proc bus_bits {bus} {
  set bits {}
  foreach port [get_ports $bus\[*\]] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc inst_box {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# SOUTH EDGE
# Each lane's sixteen sample bits lie under its own bank, from the bank's outer edge to
# the middle of the gap that it shares with its partner.
set sample_bits [bus_bits sample_data]
set lane 0
foreach {even odd} [find_macros $bank_master $bank_count] {
  lassign [inst_box $even] even_min even_max
  lassign [inst_box $odd] odd_min odd_max
  set middle [expr {($even_max + $odd_min) / 2}]
  set names [lrange $sample_bits [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  if {$lane == 0} {
    set names [concat sample_valid sample_first $names]
  }
  place_pin_span $names $even_min $middle 0
  incr lane
  set names [lrange $sample_bits [expr {16 * $lane}] [expr {16 * $lane + 15}]]
  place_pin_span $names $middle $odd_max 0
  incr lane
}

lassign [inst_box $buffer_a] stream_min
lassign [inst_box $buffer_b] - stream_max
set names [concat result_valid result_last [bus_bits result_data] result_ready \
  readout_valid readout_last [bus_bits readout_data] readout_ready]
place_pin_span $names $stream_min $stream_max 0

# NORTH EDGE
set names [concat clk_ring rst_ring_n ring_in_valid [bus_bits ring_in_data] \
  ring_out_valid [bus_bits ring_out_data] clk_core rst_core_n scan_en test_mode \
  [bus_bits scan_in] [bus_bits scan_out]]
set north_span [expr {[llength $names] * $north_pin_pitch}]
set north_min [expr {$core_x + ($core_width - $north_span) / 2}]
place_pin_span $names $north_min [expr {$north_min + $north_span}] $die_top

set placed [llength [get_ports *]]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced of $placed pins have no place"
}
