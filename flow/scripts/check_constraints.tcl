# Constraint, macro and supply checks

# Any failure below stops the flow, so that CI sees a non-zero exit.
set failures {}
set block [ord::get_db_block]

# Check paths and port delays
puts "check_constraints: timing setup"
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -loops]} {
  lappend failures "check_setup found unconstrained endpoints, unclocked registers, ports without delays or loops"
}

# Read the SDC again and count its warnings
# The stage SDC is written back by the timer and keeps only what matched,
# so the source SDC is read here to see patterns that match nothing.
puts "check_constraints: reading $::env(LANE_SDC)"
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(LANE_SDC)} read_message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -inline {\[(?:WARNING|ERROR) STA-\d+\][^\n]*} $sdc_log]
if {$read_failed} {
  lappend failures "the SDC could not be read: $read_message"
}
if {[llength $sdc_warnings]} {
  lappend failures "the SDC gave [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

# Check macro placement
puts "check_constraints: macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_pattern [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0]
lassign $m4_pattern m4_origin m4_count m4_step
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_step} {
      lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
if {[llength $macros] != 7} {
  lappend failures "found [llength $macros] macros, expected 7"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] first_name a
    lassign [lindex $macros $j] second_name b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros $first_name and $second_name overlap"
    }
  }
}

# Connect cells added since the grid was built
# Port buffers and the placer's repair buffers come without supply
# connections, and only the final report would add them.
global_connect

# Check supply pins of every instance
puts "check_constraints: supply pins"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are unconnected"
}

# Check the grid
foreach net_name {VDD VSS} {
  puts "check_constraints: power grid $net_name"
  if {[catch {check_power_grid -net $net_name -floorplanning} result] || !$result} {
    lappend failures "check_power_grid failed on $net_name: $result"
  }
}

# Report
if {[llength $failures]} {
  foreach failure $failures {
    puts "check_constraints: FAIL $failure"
  }
  utl::error FLW 930 "check_constraints: [llength $failures] checks failed"
}
puts "check_constraints: all checks passed"
