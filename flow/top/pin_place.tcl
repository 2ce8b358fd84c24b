# Top pin placement

source $::env(TOP_DIR)/lane_outline.tcl

# Snap to the routing tracks of a pin layer
proc on_track {layer value} {
  lassign [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}} $layer] offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Place ports north to south on the west or east edge at x, alternating M4 and M6 from the given y
proc place_edge_column {ports x y_start pitch} {
  set index 0
  foreach port $ports {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [on_track $layer [expr {$y_start - $index * $pitch}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size {0.24 0.032} -force_to_die_boundary
    incr index
  }
}

# Place ports west to east on the south edge, on M5, centred at x
proc place_south_row {ports x_centre pitch} {
  set x_start [expr {$x_centre - ([llength $ports] - 1) * $pitch / 2}]
  set index 0
  foreach port $ports {
    set x [on_track M5 [expr {$x_start + $index * $pitch}]]
    place_pin -pin_name $port -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.24} -force_to_die_boundary
    incr index
  }
}

# List a bus from its high bit down
proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Check that every port named exists, so that a renamed port stops the flow here
proc checked {ports} {
  foreach port $ports {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
      error "pin_place: no port $port"
    }
  }
  return $ports
}

# Descriptor buses on the west edge, one band per lane, lane 0 at the north
set pin_pitch 0.144
set band_pitch [expr {($die_height - 8.0) / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
  set ports [concat "desc_valid\[$lane\]" [bus_bits desc_data [expr {320 * $lane + 319}] [expr {320 * $lane}]] "desc_ready\[$lane\]"]
  set band_top [expr {$die_height - 4.0 - $lane * $band_pitch - ($band_pitch - [llength $ports] * $pin_pitch) / 2}]
  place_edge_column [checked $ports] 0 $band_top $pin_pitch
}
puts "pin_place: descriptors on the west edge, bands of [format %.1f $band_pitch] um"

# Verdicts on the east edge, in lane order, centred on the spine
set verdict_pitch 0.288
set verdict_ports {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend verdict_ports "vrd_valid\[$lane\]" {*}[bus_bits vrd_data [expr {24 * $lane + 23}] [expr {24 * $lane}]]
}
set spine_centre [expr {$spine_y + $spine_height / 2}]
place_edge_column [checked $verdict_ports] $die_width [expr {$spine_centre + ([llength $verdict_ports] - 1) * $verdict_pitch / 2}] $verdict_pitch
puts "pin_place: verdicts on the east edge around y = [format %.1f $spine_centre]"

# Register port under the monitor gap, which leads straight up into the spine
set south_pitch 0.288
set gap_centre [expr {[lindex $column_x 0] + $lane_width + ([lindex $column_x 1] - [lindex $column_x 0] - $lane_width) / 2}]
set register_ports [concat reg_req reg_wr [bus_bits reg_addr 15 0] [bus_bits reg_wdata 31 0] reg_ack [bus_bits reg_rdata 31 0]]
place_south_row [checked $register_ports] $gap_centre $south_pitch

# Clocks and resets in the channel between columns 2 and 3, near the middle of the south edge
set channel_centre [expr {[lindex $column_x 2] - ([lindex $column_x 2] - [lindex $column_x 1] - $lane_width) / 2}]
place_south_row [checked {core_rst_n core_clk reg_clk reg_rst_n}] $channel_centre 1.44

# Events in the channel between columns 3 and 4
set channel_centre [expr {[lindex $column_x 3] - ([lindex $column_x 3] - [lindex $column_x 2] - $lane_width) / 2}]
place_south_row [checked [concat evt_valid [bus_bits evt_data 95 0] evt_ready]] $channel_centre $south_pitch

# Scan under the west strip
set scan_ports [concat scan_en [bus_bits scan_in 8 0] [bus_bits scan_out 8 0]]
place_south_row [checked $scan_ports] [expr {$west_strip / 2}] $south_pitch
puts "pin_place: register port, clocks, events and scan on the south edge"

# Stop on any port left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin_place: [$bterm getName] has no location"
  }
}
