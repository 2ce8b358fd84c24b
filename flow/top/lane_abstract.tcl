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

# Write the timing model and, once, the outline
write_timing_model -library_name sav_lane_$corner $views/sav_lane_$corner.lib
puts "lane-abstract: wrote $views/sav_lane_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sav_lane.lef
  puts "lane-abstract: wrote $views/sav_lane.lef"
  write_verilog $views/sav_lane.v
  puts "lane-abstract: wrote $views/sav_lane.v"
}
