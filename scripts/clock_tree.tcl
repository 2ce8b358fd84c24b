# Clock tree latency and skew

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

set work [file normalize [setting CLOCK_WORK build/timing/clock]]
set views [setting CLOCK_VIEWS {lane top flat}]
set corners [setting CLOCK_CORNERS {slow fast}]

# The shift mode has the same tree at a 10 ns period, so only the functional
# mode is measured unless CLOCK_MODES names both.
set modes [setting CLOCK_MODES func]

# Run one session for each view, corner and mode
# A level's database is read in openroad, and the flat netlists in sta.
if {![info exists ::env(CLOCK_SESSION)]} {
  file mkdir $work
  set threads [setting CLOCK_THREADS 4]
  set rows {}
  set failed 0
  foreach view $views {
    foreach corner $corners {
      foreach mode $modes {
        set log [file join $work ${view}_${mode}_${corner}.log]
        set timer [expr {$view eq "flat" ? [setting FLAT_STA sta] : [setting CLOCK_OPENROAD openroad]}]
        puts "clock_tree: session $view $mode $corner, log $log"
        set ::env(CLOCK_SESSION) [list $view $mode $corner]
        set stream [open $log w]
        set pipe [open |[list $timer -threads $threads -no_splash -exit $script 2>@1] r]
        set results {}
        set ended {}
        set strays {}
        while {[gets $pipe line] >= 0} {
          puts $line
          puts $stream $line
          if {[regexp {^clock_tree: result (.*)$} $line -> found]} {
            lappend results $found
          }
          if {[regexp {^clock_tree: end (\d+)$} $line -> ended]} {
            continue
          }
          if {[regexp {^(Error|Warning|\[ERROR|\[WARNING)} $line]} {
            lappend strays $line
          }
        }
        set status [catch {close $pipe} message]
        close $stream
        unset ::env(CLOCK_SESSION)

        # Judge the session
        # A warning from the tool means that some input was not read as meant, so it fails the session.
        set verdict PASS
        if {$status} {
          puts "clock_tree: FAIL $view $mode $corner, the session ended with an error: [lindex [split $message \n] 0]"
          set verdict FAIL
        }
        if {$ended eq "" || ![llength $results]} {
          puts "clock_tree: FAIL $view $mode $corner, the session printed no result"
          set verdict FAIL
        } elseif {$ended > 0} {
          puts "clock_tree: FAIL $view $mode $corner, $ended inputs or figures could not be read"
          set verdict FAIL
        }
        foreach line $strays {
          puts "clock_tree: FAIL $view $mode $corner, tool message: $line"
          set verdict FAIL
        }
        set readable $verdict
        foreach result $results {
          lassign $result clock registers low mean high skew offset bar over
          set row_verdict [expr {$over eq "0" && $readable eq "PASS" ? "PASS" : "FAIL"}]
          lappend rows [list $view $mode $corner $clock $registers $low $mean $high $skew $offset $bar $row_verdict]
          if {$row_verdict eq "FAIL"} {
            set verdict FAIL
          }
        }
        if {![llength $results]} {
          lappend rows [list $view $mode $corner - - - - - - - - FAIL]
        }
        if {$verdict eq "FAIL"} {
          incr failed
        }
      }
    }
  }

  # Print the summary
  puts ""
  puts "clock_tree: register clock latency in ps; offset is the farthest port register from the mean"
  set layout "%-5s %-6s %-6s %-9s %9s %8s %8s %8s %8s %8s %8s  %s"
  puts [format $layout view mode corner clock registers min mean max skew offset limit verdict]
  foreach row $rows {
    puts [format $layout {*}$row]
  }
  if {$failed || ![llength $rows]} {
    puts "clock_tree: FAIL"
    exit 1
  }
  puts "clock_tree: PASS"
  exit 0
}

# Session for one view, mode and corner
lassign $::env(CLOCK_SESSION) view mode corner
set kit_corner [dict get {slow SS fast FF} $corner]
set skew_percent [setting CLOCK_SKEW_PCT 5]
set skew_floor [setting CLOCK_SKEW_PS 30]
set missed 0
puts "clock_tree: $view view, $mode mode at the $corner corner ($kit_corner)"

# Report an input or figure that could not be read
proc missing {what} {
  incr ::missed
  puts "clock_tree: cannot read $what"
}

# Return a file named by a setting, or end the session
proc named_file {name default} {
  set path [setting $name $default]
  if {![file readable $path]} {
    puts "clock_tree: cannot read $name ($path)"
    puts "clock_tree: end 1"
    exit 1
  }
  return $path
}

# Read the flat design as flat timing does
set ::env(FLAT_SESSION) [list $mode $corner]
set ::env(FLAT_WORK) $work
if {$view eq "flat"} {
  set ::flat_load_only design
  source [file join [file dirname $script] flat_timing.tcl]
}

# Read one level's database
# Without extracted parasitics, as after clock tree synthesis, wires are
# estimated from the placement with the platform's layer values.
if {$view in {lane top}} {
  set level sav_$view
  set flow [expr {$view eq "lane" ? "build/lane_eco" : "build/flow_top/results/asap7/sav_top/repair"}]
  set upper [string toupper $view]
  set database [named_file CLOCK_${upper}_ODB $flow/6_final.odb]
  set spef [setting CLOCK_${upper}_SPEF_[string toupper $corner] build/signoff/$level/parasitics/$kit_corner.spef]
  if {$spef ne "estimate"} {
    set spef [named_file CLOCK_${upper}_SPEF_[string toupper $corner] $spef]
  }
  set sdc [named_file CLOCK_${upper}_SDC_[string toupper $mode] constraints/${level}_$mode.sdc]
  puts "clock_tree: $database, parasitics $spef, $sdc"

  # Read the database ahead of Liberty
  # Read the other way round, openroad warns of every cell in the kit's
  # files that the database does not use.
  read_db $database
  set ::flat_load_only liberty
  source [file join [file dirname $script] flat_timing.tcl]
  if {$view eq "top"} {
    read_liberty [named_file CLOCK_LANE_LIB_[string toupper $corner] build/flow_top/lane_views/sav_lane_$corner.lib]
  }

  if {$spef eq "estimate"} {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }

  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # Read the parasitics again, for the port loads that the constraints set
  if {$spef eq "estimate"} {
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
}
if {$view ni {lane top flat}} {
  missing "the view '$view', which is none of lane, top and flat"
  puts "clock_tree: end $missed"
  exit 1
}

# Map every register to its clock pin
# Standard cells count as registers. Any other cell with a clock pin (an SRAM
# or a lane) is a macro and is reported apart.
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Return the clock pin of the register behind a path's start or end pin
proc register_pin {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return {}
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $::clock_pin_of $instance]} {
    return {}
  }
  return [dict get $::clock_pin_of $instance]
}

# Return the clock pins of the registers at both ends of the paths through pins
proc path_registers {args} {
  set launch {}
  set capture {}
  foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach {side pin} [list launch [get_property $end startpoint] capture [get_property $end endpoint]] {
      set register [register_pin $pin]
      if {$register ne ""} {
        dict set $side [get_full_name $register] $register
      }
    }
  }
  return [list [dict values $launch] [dict values $capture]]
}

# Find the registers at the ports
# Clock ports are left out, and so are paths that the mode's case analysis stops.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend inputs $port
  }
}
set port_registers {}
foreach register [concat [lindex [path_registers -from $inputs] 1] [lindex [path_registers -to [all_outputs]] 0]] {
  dict set port_registers [get_full_name $register] $register
}
puts "clock_tree: [dict size $port_registers] registers at the ports, [elapsed]"

# Find the registers on paths across each lane's boundary
set lane_registers {}
if {$view eq "flat"} {
  foreach lane $lanes {
    lassign [boundary_loads $lane] inward outward
    lassign [path_registers -through $inward] outside_in inside_in
    lassign [path_registers -through $outward] inside_out outside_out
    set inside [lsort -unique [concat $inside_in $inside_out]]
    set outside [lsort -unique [concat $outside_in $outside_out]]
    dict set lane_registers [get_full_name $lane] [list $inside $outside]
    foreach register [concat $inside $outside] {
      dict set port_registers [get_full_name $register] $register
    }
  }
  puts "clock_tree: [dict size $port_registers] registers at the ports or at a lane's boundary, [elapsed]"
}

# Return the latency of a clock pin, midway between early and late arrival
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e29 || abs($early) > 1e29} {
    return {}
  }
  return [expr {($late + $early) / 2.0}]
}

# Measure each clock
set all_held 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {max($skew_percent * $period / 100.0, $skew_floor)}]

  # Refuse falling-edge registers, whose latency this script does not take
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling]} {
    missing "the latency of [llength $falling] falling-edge registers of $name"
  }

  # Split the sinks into registers and macros
  set latencies {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set value [latency $pin]
    if {$value eq ""} {
      missing "the clock arrival at [get_full_name $pin]"
      continue
    }
    set cell [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]
    if {[string match *_ASAP7_75t_* $cell]} {
      dict set latencies [get_full_name $pin] $value
    } else {
      dict set macros [get_full_name $pin] $value
    }
  }
  if {![dict size $latencies]} {
    missing "any register clocked by $name"
    continue
  }

  # Print the insertion delay and skew of the registers
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts ""
  puts [format "clock_tree: %s, period %.0f ps, %d registers" $name $period [llength $values]]
  puts [format "  insertion delay min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" $low $mean $high [expr {$high - $low}]]

  # Print the macros' clock pins against the registers' mean
  if {[dict size $macros]} {
    set macro_values [dict values $macros]
    puts [format "  %d macro clock pins, min %.1f, max %.1f ps" [dict size $macros] [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
    if {[dict size $macros] <= 8} {
      dict for {pin value} $macros {
        puts [format "    %-40s %8.1f ps, %+.1f ps from the mean" $pin $value [expr {$value - $mean}]]
      }
    }
  }

  # Hold the port registers to the limit
  set worst 0.0
  set worst_pin -
  set held 0
  set over 0
  dict for {pin_name pin} $port_registers {
    if {![dict exists $latencies $pin_name]} {
      continue
    }
    incr held
    set offset [expr {abs([dict get $latencies $pin_name] - $mean)}]
    if {$offset > $limit} {
      incr over
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_pin $pin_name
    }
  }
  incr all_held $held
  puts [format "  %d port registers, farthest %.1f ps from the mean (%s), limit %.1f ps, %d over" $held $worst $worst_pin $limit $over]

  # Print the registers at each lane's boundary
  # A lane that this clock reaches must have registers on both sides of its boundary.
  set table {}
  dict for {lane sides} $lane_registers {
    set row [list $lane]
    set farthest 0.0
    set found 0
    foreach side $sides {
      set side_values {}
      foreach pin $side {
        if {[dict exists $latencies [get_full_name $pin]]} {
          set value [dict get $latencies [get_full_name $pin]]
          lappend side_values $value
          set farthest [expr {max($farthest, abs($value - $mean))}]
        }
      }
      if {[llength $side_values]} {
        lappend row [format "%.1f / %.1f" [tcl::mathfunc::min {*}$side_values] [tcl::mathfunc::max {*}$side_values]]
        incr found
      } else {
        lappend row -
      }
    }
    lappend row [format %.1f $farthest]
    if {$found} {
      lappend table $row
    }
  }
  if {[llength $table]} {
    puts [format "  %-20s %20s %20s %10s" lane "inside min/max" "outside min/max" "farthest"]
    foreach row $table {
      puts [format "  %-20s %20s %20s %10s" {*}$row]
      if {[lsearch -exact $row -] >= 0} {
        missing "registers of $name on both sides of [lindex $row 0]"
      }
    }
  }
  puts [format "clock_tree: result %s %d %.1f %.1f %.1f %.1f %.1f %.1f %d" $name [llength $values] $low $mean $high [expr {$high - $low}] $worst $limit $over]
}

if {!$all_held} {
  missing "any register at the ports"
}

puts "clock_tree: end [expr {$missed + ([info exists problems] ? $problems : 0)}]"
