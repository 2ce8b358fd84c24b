# Lane abstract, one corner

set corner $::env(LANE_CORNER)
set views $::env(LANE_VIEWS)
set library_tag [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the cell libraries of this corner only
puts "lane-abstract: reading $corner libraries"
foreach vt {R L SL} {
  foreach file [glob $library_dir/asap7sc7p5t_*_${vt}VT_${library_tag}_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# Load the placed lane
puts "lane-abstract: reading $::env(LANE_ODB)"
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed lane, and estimate a placed one
# The clock is propagated, so that the model carries the lane's insertion
# delay at its clock pin for the top's tree.
set_propagated_clock [all_clocks]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef_tag [dict get {slow SS typical TT fast FF} $corner]
if {$routed && [info exists ::env(LANE_SPEF_DIR)]} {
  # Take the lane sign-off run's own parasitics of this corner
  puts "lane-abstract: reading $::env(LANE_SPEF_DIR)/$spef_tag.spef"
  read_spef $::env(LANE_SPEF_DIR)/$spef_tag.spef
} elseif {$routed} {
  puts "lane-abstract: extracting parasitics"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {$corner eq "slow"} {
    write_spef $views/sav_lane.spef
    puts "lane-abstract: wrote $views/sav_lane.spef"
  }
} else {
  estimate_parasitics -placement
}

# Open M6 in the outline for the top's routes across the lane
# The lane routes signals on M2 to M5 and has only its supply straps on M6,
# which are its supply pins and stay in the outline as such. The bloated
# abstract blocks the whole layer, which leaves the top no horizontal layer
# above a lane, so the M6 obstruction is taken out once it is shown that
# no net but the supplies has a shape on M6.
proc open_m6 {lef} {
  # Count M6 shapes among the signal nets' wires, from a DEF of the lane
  set def [file join [file dirname $lef] open_m6_check.def]
  write_def $def
  set in [open $def]
  set in_nets 0
  set signal_shapes 0
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets} { incr signal_shapes [regexp -all {\mM6\M} $line] }
  }
  close $in
  file delete $def
  if {$signal_shapes} {
    error "lane-abstract: $signal_shapes signal shapes on M6, so M6 stays blocked"
  }
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set in_obs 0
  set removed 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+M6\s*;} $line]} {
      # Skip the layer line and its rectangles
      while {[regexp {^\s*RECT\s} [lindex $lines [expr {$i + 1}]]]} {
        incr i
        incr removed
      }
      continue
    }
    lappend out $line
  }
  if {$removed == 0} {
    error "lane-abstract: no M6 obstruction found in $lef"
  }
  set f [open $lef w]
  puts -nonewline $f [join $out "\n"]
  close $f
  puts "lane-abstract: opened M6 in the outline ($removed rectangle(s) removed), with no signal shape on M6"
}

# Write the registers' median clock arrival at the slow corner
# The model gives only the earliest and latest clock tree paths. Their
# average (271.9 ps for lane run 4) lies 34 ps below the registers' late
# median (306.3 ps, with lane run 4's sign-off parasitics), and the top
# balances its registers against that median.
if {$corner eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
  }
  if {[llength $arrivals] < 1000} {
    error "lane-abstract: only [llength $arrivals] register clock pins have an arrival"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set f [open $views/sav_lane_clock.txt w]
  puts $f [format "%.1f" $median]
  close $f
  puts [format "lane-abstract: %d register clock pins, late median %.1f ps" [llength $arrivals] $median]
}

# Write the timing model and, once, the outline
write_timing_model -library_name sav_lane_$corner $views/sav_lane_$corner.lib
puts "lane-abstract: wrote $views/sav_lane_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sav_lane.lef
  open_m6 $views/sav_lane.lef
  puts "lane-abstract: wrote $views/sav_lane.lef"
  write_verilog $views/sav_lane.v
  puts "lane-abstract: wrote $views/sav_lane.v"
}
