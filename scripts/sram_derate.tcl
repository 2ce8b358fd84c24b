# SRAM paths at the kit's corner ratio

# Find the project root
# The mode constraints source their shared file by a path from the root.
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting SRAM_CORNER SS]
set netlist [setting SRAM_NETLIST build/signoff_keep/sav_lane/final.v]
set spef [setting SRAM_SPEF build/signoff_keep/sav_lane/$corner.spef]
set sdc [setting SRAM_SDC constraints/sav_lane_func.sdc]
set top [setting SRAM_TOP sav_lane]
set macro [setting SRAM_MACRO fakeram_256x64]
set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set unread 0

# Derive the corner ratio from the kit's own flop
source [file join [file dirname $script] kit_ratio.tcl]
set reference_cell $kit_reference_cell
set ratio [kit_ratio $library_dir $corner]
if {[lindex $ratio 0] ne "ok"} {
  puts "sram_derate: FAIL, [lindex $ratio 1]"
  exit 1
}
lassign $ratio unused ratio_low ratio_high entries

# Stack the design's own 5% on the corner ratio, as every kit cell gets it on its corner's Liberty
set late [expr {$ratio_high * 1.05}]
set early [expr {$ratio_low * 0.95}]
puts [format "sram_derate: %s %s clock-to-output at %s over TT, %.3f to %.3f on %d entries" \
  $reference_cell QN $corner $ratio_low $ratio_high $entries]
puts [format "sram_derate: %s derated %.3f late and %.3f early at %s, in place of 1.10 and 0.90" $macro $late $early $corner]

# Read the corner and the design
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{R,L}VT_${corner}_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $library_dir/$macro.lib
puts "sram_derate: reading $netlist"
read_verilog $netlist
link_design $top

# Give the timer the extracted wires
# The port budgets count from the mean clock arrival, so the parasitics come
# before the constraints, and again after them.
if {$spef ne "none"} {
  puts "sram_derate: reading $spef"
  read_spef $spef
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
if {$spef ne "none"} {
  read_spef $spef
}

# Collect the macros' pins
set macros [get_cells -hierarchical -filter "ref_name == $macro"]
if {[llength $macros] == 0} {
  puts "sram_derate: FAIL, no $macro instance in $top"
  exit 1
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

# Report the worst path from and to the macros
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

proc report_paths {label} {
  global macros macro_inputs unread
  set figures {}
  foreach {name kind args} [list \
    "setup from the macros" max [list -from $macros] \
    "setup to the macros"   max [list -to $macro_inputs] \
    "hold from the macros"  min [list -from $macros] \
    "hold to the macros"    min [list -to $macro_inputs]] {
    set result [worst $kind {*}$args]
    if {[llength $result] == 0 || ![string is double -strict [lindex $result 0]]} {
      puts "sram_derate: FAIL $label $name, no path found"
      incr unread
      lappend figures ""
      continue
    }
    lassign $result slack endpoint startpoint
    puts [format "sram_derate: %-14s %-22s %8.1f ps, %s to %s" $label $name $slack $startpoint $endpoint]
    lappend figures $slack
  }
  return $figures
}

# Time the macros as the constraints do, then at the kit's ratio
report_paths "design derate"
set_timing_derate -early -cell_delay $early [get_lib_cells */$macro]
set_timing_derate -late -cell_delay $late [get_lib_cells */$macro]
set figures [report_paths "kit ratio"]

# Judge the macros' paths at the kit's ratio
if {$unread > 0} {
  puts "sram_derate: FAIL, $unread groups could not be read"
  exit 1
}
set misses 0
foreach slack $figures {
  if {$slack < 0} {
    incr misses
  }
}
set worst_slack [lindex [lsort -real $figures] 0]
if {$misses > 0} {
  puts [format "sram_derate: FAIL at %s, %d of 4 groups miss at the kit's ratio, worst %.1f ps" $corner $misses $worst_slack]
  exit 1
}
puts [format "sram_derate: PASS at %s, worst %.1f ps at the kit's ratio" $corner $worst_slack]
