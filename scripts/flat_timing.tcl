# Flat timing across the hierarchy

# Find the project root
# The mode constraints source their shared file by a path from the root.
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set work [file normalize [setting FLAT_WORK build/timing/flat]]
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {slow fast}]
set kit_corners {slow SS fast FF}

# Run one session for each corner and mode
# Every session loads one corner's Liberty only, so that no view mixes corners.
if {![info exists ::env(FLAT_SESSION)]} {
  file mkdir $work
  set threads [setting FLAT_THREADS 4]
  set timer [setting FLAT_STA sta]
  set results {}
  set failed 0
  foreach corner $corners {
    foreach mode $modes {
      set log [file join $work ${mode}_${corner}.log]
      puts "flat_timing: session $mode $corner, log $log"
      set ::env(FLAT_SESSION) [list $mode $corner]
      set stream [open $log w]
      set pipe [open |[list $timer -threads $threads -no_splash -exit $script 2>@1] r]
      set result {}
      set strays {}
      while {[gets $pipe line] >= 0} {
        puts $line
        puts $stream $line
        if {[regexp {^flat_timing: result (.*)$} $line -> found]} {
          set result $found
        }
        if {[regexp {^(Error|Warning)} $line]} {
          lappend strays $line
        }
      }
      set status [catch {close $pipe} message]
      close $stream
      unset ::env(FLAT_SESSION)

      # Judge the session
      # A warning from the timer means that some input was not read as meant, so it fails the session.
      set verdict PASS
      if {$status} {
        puts "flat_timing: FAIL $mode $corner, the session ended with an error: [lindex [split $message \n] 0]"
        set verdict FAIL
      }
      if {[llength $result] != 5} {
        puts "flat_timing: FAIL $mode $corner, the session printed no result"
        set verdict FAIL
        set result [list - - - - -]
      } elseif {[lindex $result 4] > 0} {
        puts "flat_timing: FAIL $mode $corner, [lindex $result 4] inputs or checks could not be read"
        set verdict FAIL
      }
      foreach line $strays {
        puts "flat_timing: FAIL $mode $corner, timer message: $line"
        set verdict FAIL
      }
      foreach slack [lrange $result 0 3] {
        if {![string is double -strict $slack] || $slack < 0} {
          set verdict FAIL
        }
      }
      if {$verdict eq "FAIL"} {
        incr failed
      }
      lappend results [list $mode $corner {*}[lrange $result 0 3] $verdict]
    }
  }

  # Print the summary
  puts ""
  puts "flat_timing: worst slack in ps (crossing: paths through a lane's pins)"
  puts [format "%-6s %-6s %10s %10s %16s %16s  %s" mode corner setup hold "crossing setup" "crossing hold" verdict]
  foreach row $results {
    puts [format "%-6s %-6s %10s %10s %16s %16s  %s" {*}$row]
  }
  if {$failed || ![llength $results]} {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# Session for one mode and corner
lassign $::env(FLAT_SESSION) mode corner
set started [clock seconds]
set top_module [setting FLAT_TOP_MODULE sav_top]
set lane_module [setting FLAT_LANE_MODULE sav_lane]
set kit_corner [dict get $kit_corners $corner]
set problems 0
puts "flat_timing: $mode mode at the $corner corner ($kit_corner)"

# Return the time since the session started
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Report an input or check that could not be read
proc unread {what} {
  incr ::problems
  puts "flat_timing: cannot read $what"
}

# Return a file named by a setting, or fail the session
proc input_file {name default} {
  set path [setting $name $default]
  if {![file readable $path]} {
    puts "flat_timing: cannot read $name ($path)"
    puts "flat_timing: result - - - - 1"
    exit 1
  }
  return $path
}

# Collect the corner's Liberty
# These are the flow's NLDM files in every threshold flavour, and the SRAM's only view.
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name asap7sc7p5t_${family}_${flavour}_${kit_corner}_nldm_$date.lib
    if {$family ne "SEQ"} {
      append name .gz
    }
    lappend libraries [file join $platform lib NLDM $name]
  }
}
lappend libraries [file join $platform lib NLDM fakeram_256x64.lib]

# Open the clock gates' held-open arc
# OpenSTA disables the ICG's unconditional rise arc once scan_en holds SE at 1, and the
# registers behind the gate then lose their clock in shift mode. A copy of each SEQ file
# without the condition on that fall arc is read instead.
file mkdir [file join $work liberty]
set read_libraries {}
foreach library $libraries {
  if {[string match *_SEQ_* $library]} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text] == 0} {
      unread "the clock gate arcs in $library"
    }
    set library [file join $work liberty [file tail $library]]
    set stream [open $library.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $library.[pid] $library
  }
  lappend read_libraries $library
}

# Read Liberty
# The kit's files have timing groups on output pins (STA-1212), which OpenSTA skips.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach library $read_libraries {
  read_liberty $library
}
puts "flat_timing: read [llength $read_libraries] Liberty files for $corner, [elapsed]"

# Stop here when another script reads a database of one level
if {[info exists ::flat_load_only] && $::flat_load_only eq "liberty"} {
  return
}

# Find the inputs
set top_netlist [input_file FLAT_TOP_NETLIST build/signoff/sav_top/layout/final.v]
set lane_netlist [input_file FLAT_LANE_NETLIST build/signoff/sav_lane/layout/final.v]
set top_spef [input_file FLAT_TOP_SPEF_[string toupper $corner] build/signoff/sav_top/parasitics/$kit_corner.spef]
set lane_spef [input_file FLAT_LANE_SPEF_[string toupper $corner] build/signoff/sav_lane/parasitics/$kit_corner.spef]
set sdc [input_file FLAT_SDC_[string toupper $mode] constraints/${top_module}_$mode.sdc]
puts "flat_timing: $top_netlist with $lane_netlist"
puts "flat_timing: $top_spef, $lane_spef, $sdc"

# Link the two netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $top_module

# Refuse cells that have no timing model
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set blind 0
foreach instance $leaves {
  if {[get_property $instance liberty_cell] eq ""} {
    incr blind
    if {$blind <= 5} {
      puts "flat_timing: no Liberty cell for [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
if {$blind} {
  unread "$blind instances that have no Liberty cell"
}

# Find the lanes
set lanes [get_cells -quiet -filter "ref_name == $lane_module" *]
puts "flat_timing: [llength $leaves] leaf cells, [llength $lanes] instances of $lane_module, [elapsed]"
if {![llength $lanes]} {
  unread "any instance of $lane_module in $top_module"
}

# Read parasitics, each lane's copy under its own instance
proc read_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path [get_full_name $lane] $::lane_spef
  }
}
read_parasitics

# Read the mode's constraints
# The netlists are taken after clock tree synthesis, so port budgets count from the built tree.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Derate the SRAMs as the lane constraints do
# The top's constraints never see the macro, which has a typical view only.
# With FLAT_SRAM_DERATE=kit the macro is derated instead as the kit's own flop
# moves from TT to the corner (scripts/kit_ratio.tcl), with the design's 5%
# stacked on it, as scripts/sram_derate.tcl does for a lane alone.
set sram_late 1.10
set sram_early 0.90
if {[setting FLAT_SRAM_DERATE design] eq "kit"} {
  source [file join [file dirname $script] kit_ratio.tcl]
  set ratio [kit_ratio [file join $platform lib NLDM] $kit_corner]
  if {[lindex $ratio 0] ne "ok"} {
    unread "the kit's ratio: [lindex $ratio 1]"
  } else {
    set sram_late [expr {[lindex $ratio 2] * 1.05}]
    set sram_early [expr {[lindex $ratio 1] * 0.95}]
  }
} elseif {[setting FLAT_SRAM_DERATE design] ne "design"} {
  unread "FLAT_SRAM_DERATE [setting FLAT_SRAM_DERATE design]"
}
puts [format "flat_timing: fakeram_256x64 derated %.3f late and %.3f early" $sram_late $sram_early]
set_timing_derate -early -cell_delay $sram_early [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeram_256x64]

# Read the parasitics again
# OpenSTA keeps each net's reduced model once an arrival was asked for, so the
# port loads that the constraints set would be missed. The top's file alone
# would drop the lanes' part of every net that crosses a lane boundary.
read_parasitics
puts "flat_timing: constraints and parasitics read, [elapsed]"

# Collect the leaf pins on each side of a lane's boundary
# Paths into a lane are seen at the loads of each input inside it, and paths
# out of it at the loads of each output outside it. Clock pins are left out,
# because the clock tree is judged by its own check.
proc boundary_loads {lane} {
  set inward {}
  set outward {}
  foreach pin [get_pins -of_objects $lane] {
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet [get_full_name $pin]]
      set side inward
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set side outward
    }
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical] || [sta::is_clock $load]} {
        continue
      }
      lappend $side $load
    }
  }
  return [list $inward $outward]
}

# Stop here when another script only needs the flat design
if {[info exists ::flat_load_only] && $::flat_load_only eq "design"} {
  return
}

# Check the parasitics
# Every driver whose net has a load must be annotated, in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    unread "the annotation report line '$line'"
    continue
  }
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare "$name ($section)"
  }
}
puts "flat_timing: [llength $bare] loaded nets without full parasitics, [elapsed]"
if {[llength $bare]} {
  puts "flat_timing: for example [join [lrange $bare 0 4] {, }]"
  unread "parasitics for [llength $bare] loaded nets"
}

# Check that every register is clocked and every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  unread "a clean check_setup"
}

# Return the worst path end of a search, or an empty list
proc worst_end {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
      continue
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Report the worst setup and hold paths
set worst {}
foreach {check delay} {setup max hold min} {
  set end [worst_end -path_delay $delay -group_path_count 1]
  if {$end eq ""} {
    unread "any $check path"
    dict set worst $check -
    continue
  }
  dict set worst $check [format %.1f [get_property $end slack]]
  puts "\nflat_timing: worst $check path, slack [dict get $worst $check] ps, [elapsed]"
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Find the worst slack among pins, with the pin that has it
proc worst_pin {pins property} {
  set found [list INF {}]
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
      continue
    }
    if {[lindex $found 1] eq "" || $slack < [lindex $found 0]} {
      set found [list $slack $pin]
    }
  }
  return $found
}

# Report paths across each lane's boundary
puts "\nflat_timing: worst slack in ps of paths that cross each lane's boundary, [elapsed]"
puts [format "%-20s %9s %9s %10s %10s %10s %10s" lane "in loads" "out loads" "in setup" "in hold" "out setup" "out hold"]
set crossing [dict create setup [list INF {}] hold [list INF {}]]
foreach lane $lanes {
  lassign [boundary_loads $lane] inward outward
  set row [list [get_full_name $lane] [llength $inward] [llength $outward]]
  foreach loads [list $inward $outward] {
    foreach {check property} {setup slack_max hold slack_min} {
      set found [worst_pin $loads $property]
      lappend row [expr {[lindex $found 1] eq "" ? "-" : [format %.1f [lindex $found 0]]}]
      if {[lindex $found 1] ne "" && ([lindex [dict get $crossing $check] 1] eq "" || [lindex $found 0] < [lindex [dict get $crossing $check] 0])} {
        dict set crossing $check $found
      }
    }
  }
  puts [format "%-20s %9s %9s %10s %10s %10s %10s" {*}$row]
  if {![llength $inward] || ![llength $outward]} {
    unread "the boundary of [get_full_name $lane]"
  }
}

# Print the worst crossing paths in full
foreach {check delay} {setup max hold min} {
  lassign [dict get $crossing $check] slack pin
  if {$pin eq ""} {
    unread "any $check path across a lane boundary"
    dict set worst crossing_$check -
    continue
  }
  dict set worst crossing_$check [format %.1f $slack]
  puts "\nflat_timing: worst $check path across a lane boundary, slack [format %.1f $slack] ps"
  report_checks -through $pin -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Print the session's result for the summary
puts "flat_timing: result [dict get $worst setup] [dict get $worst hold] [dict get $worst crossing_setup] [dict get $worst crossing_hold] $problems"
