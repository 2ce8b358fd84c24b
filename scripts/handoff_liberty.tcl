# Hand-off timing model, one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
if {$corner ni {SS TT FF}} {
  error "handoff_liberty: corner $corner is not SS, TT or FF"
}

puts "handoff_liberty: $level at $corner"

# Read the cell libraries of this corner only
# With several corners loaded the model of one corner takes the delays of
# another, so every corner has a session of its own. The kit links some of
# its files to others, so each file is read once.
set libraries {}
foreach flavour {R L SL} {
  foreach file [glob $library_dir/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2*.lib*] {
    if {[file type $file] eq "link"} {
      set file [file join [file dirname $file] [file readlink $file]]
    }
    lappend libraries $file
  }
}
foreach file [lsort -unique $libraries] {
  read_liberty $file
}
read_liberty $library_dir/fakeram_256x64.lib
if {$level eq "sav_top"} {
  puts "handoff_liberty: lane model $::env(HANDOFF_LANE_LIB)"
  read_liberty $::env(HANDOFF_LANE_LIB)
}

# Load the routed layout and its sign-off parasitics
puts "handoff_liberty: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff_liberty: $::env(HANDOFF_ODB) holds [[ord::get_db_block] getName], not $level"
}
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
puts "handoff_liberty: reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Stop on a SPEF that leaves loaded nets without parasitics
# A SPEF of another run of the same block reads with warnings only, and its
# model would carry wire delays of the wrong layout. Drivers with no load
# (the clock tree's dummy loads) have no wire and are passed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report]} {
  error "handoff_liberty: cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
puts "handoff_liberty: [llength $unannotated] loaded drivers without parasitics"
if {[llength $unannotated]} {
  error "handoff_liberty: [llength $unannotated] loaded drivers have no parasitics in $::env(HANDOFF_SPEF), such as [lrange $unannotated 0 4]"
}

# Write the model
write_timing_model -library_name ${level}_$corner -cell_name $level $output.tmp
file rename -force $output.tmp $output
puts "handoff_liberty: wrote $output"
