# Hand-off constraints, one mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Work from the project root
# The mode files source the shared constraints by a path from there.
cd [file dirname [file dirname [file normalize [info script]]]]
set sdc [file normalize constraints/${level}_$mode.sdc]

# Read the slow corner's libraries
# The kit links some of its files to others, so each file is read once.
set libraries {}
foreach flavour {R L SL} {
  foreach file [glob $library_dir/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*] {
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
  puts "handoff_sdc: lane model $::env(HANDOFF_LANE_LIB)"
  read_liberty $::env(HANDOFF_LANE_LIB)
}

# Load the routed layout and its sign-off parasitics
puts "handoff_sdc: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff_sdc: $::env(HANDOFF_ODB) holds [[ord::get_db_block] getName], not $level"
}
puts "handoff_sdc: reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints after the tree
# The port budgets then count from the register nearest the mean clock
# arrival, which write_sdc names by its pin.
set clock_tree_built 1
puts "handoff_sdc: reading $sdc"
read_sdc $sdc

# Write them as one file that sources nothing
write_sdc -no_timestamp -digits 4 $output.tmp
set stream [open $output.tmp]
set text [read $stream]
close $stream
set header "# $level constraints, $mode mode\n"
append header "# Written from [file tail $sdc] on $::env(HANDOFF_ODB)\n"
append header "# with the port budgets counted from the register nearest the mean clock arrival\n\n"
set stream [open $output.tmp w]
puts -nonewline $stream $header$text
close $stream
if {![regexp -- {-reference_pin} $text]} {
  error "handoff_sdc: no port budget counts from a register in $output.tmp"
}
if {[regexp -line {^\s*source\M} $text]} {
  error "handoff_sdc: $output.tmp still sources another file"
}
file rename -force $output.tmp $output
puts "handoff_sdc: wrote $output"
