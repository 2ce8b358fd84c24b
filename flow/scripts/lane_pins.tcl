# Lane pin placement

# Every pin is on the south edge, which faces the top's spine in both row
# orientations. The descriptor bus takes the west part, nearest the west
# strip, and the verdict sits at the east end towards the east strip.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_margin 1.0

# Collect pins in bit order
proc lane_pin_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        if {![info exists bit]} { set bit 0 }
        lappend matched [list $bit $name]
        unset bit
      }
    }
    if {![llength $matched]} {
      utl::error FLW 901 "lane_pins: no port matches $pattern"
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend names [lindex $item 1]
    }
  }
  return $names
}

set west_group [lane_pin_names $block {desc_ready desc_valid desc_data*}]
set middle_group [lane_pin_names $block {
  core_rst_n scan_en scan_in* scan_out* core_clk
  rbus_valid rbus_wr rbus_addr* rbus_wdata* rbus_ack rbus_rdata*
  age_valid age_bucket* age_done
  evt_ready evt_valid evt_data*
}]
set east_group [lane_pin_names $block {vrd_valid vrd_data*}]
set ordered [concat $west_group $middle_group $east_group]

# Check that every signal port is listed once
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_count }
}
if {[llength [lsort -unique $ordered]] != $signal_count || [llength $ordered] != $signal_count} {
  utl::error FLW 902 "lane_pins: [llength $ordered] pins ordered for $signal_count ports"
}

# Spread the pins at one pitch, alternating M3 and M5 tracks
set x_low [expr {[ord::dbu_to_microns [$die xMin]] + $edge_margin}]
set x_high [expr {[ord::dbu_to_microns [$die xMax]] - $edge_margin}]
set y_edge [ord::dbu_to_microns [$die yMin]]
set pitch [expr {($x_high - $x_low) / [llength $ordered]}]
set layers {M3 M5}
set pin_size {M3 {0.018 0.144} M5 {0.024 0.192}}
foreach layer $layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  dict set track_offset $layer [ord::dbu_to_microns $origin]
  dict set track_pitch $layer [ord::dbu_to_microns $step]
}
if {$pitch < [dict get $track_pitch M5]} {
  utl::error FLW 903 "lane_pins: pitch of $pitch um is below the M5 track pitch"
}

set index 0
foreach name $ordered {
  set layer [lindex $layers [expr {$index % 2}]]
  set offset [dict get $track_offset $layer]
  set step [dict get $track_pitch $layer]
  set x [expr {$x_low + ($index + 0.5) * $pitch}]
  set x [expr {$offset + round(($x - $offset) / $step) * $step}]
  place_pin -pin_name $name -layer $layer -location [list $x $y_edge] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
  incr index
}
utl::info FLW 904 "lane_pins: placed $index pins on the south edge at [format %.3f $pitch] um"
