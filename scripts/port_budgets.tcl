# Lane port budgets in the top

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set work [file normalize [setting BUDGET_WORK build/timing/port_budgets]]
set lane_views [file normalize [setting BUDGET_LANE_VIEWS build/flow_top/lane_views]]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set lane_library_names {SS slow TT typical FF fast}

# Pin groups of the lane's constraints, with their budgets in ps
# Scan pins carry data only while the chains shift, so they are timed in
# the shift mode. scan_en is held constant by case analysis in both modes.
set groups {
  {desc       in  250 func  {desc_valid desc_data*}}
  {rbus_in    in  250 func  {rbus_valid rbus_wr rbus_addr* rbus_wdata*}}
  {age_in     in  250 func  {age_valid age_bucket*}}
  {reset      in  250 func  {core_rst_n}}
  {scan_in    in  250 shift {scan_in*}}
  {evt_ready  in  450 func  {evt_ready}}
  {scan_en    in  500 none  {scan_en}}
  {vrd        out 250 func  {vrd_valid vrd_data*}}
  {rbus_out   out 250 func  {rbus_ack rbus_rdata*}}
  {age_done   out 250 func  {age_done}}
  {scan_out   out 250 shift {scan_out*}}
  {evt_out    out 450 func  {evt_valid evt_data*}}
  {desc_ready out 750 func  {desc_ready}}
}

proc group_of {pin} {
  foreach group $::groups {
    foreach pattern [lindex $group 4] {
      if {[string match $pattern $pin]} {
        return [lindex $group 0]
      }
    }
  }
  return ""
}

# Driver: run the sessions, then sum up by pin group
if {![info exists ::env(BUDGET_SESSION)]} {
  file mkdir $work
  set threads [setting BUDGET_THREADS 2]
  set figures {}

  # Run one session, echo its output and return its result lines
  proc session {kind mode corner} {
    set log [file join $::work ${kind}_${mode}_$corner.log]
    puts "port_budgets: $kind session, $mode mode, $corner, log $log"
    set ::env(BUDGET_SESSION) [list $kind $mode $corner]
    set pipe [open |[list openroad -threads $::threads -no_splash -exit $::script 2>@1] r]
    set stream [open $log w]
    set results {}
    while {[gets $pipe line] >= 0} {
      puts $stream $line
      if {[regexp {^port_budgets: result (.*)$} $line -> found]} {
        lappend results $found
      } elseif {[regexp {^port_budgets:|^\[ERROR|^Error} $line]} {
        puts $line
      }
    }
    close $stream
    unset ::env(BUDGET_SESSION)
    if {[catch {close $pipe} message]} {
      puts "port_budgets: FAIL, the $kind session ($mode, $corner) ended with an error: [lindex [split $message \n] 0]"
      exit 1
    }
    if {![llength $results]} {
      puts "port_budgets: FAIL, the $kind session ($mode, $corner) gave no result"
      exit 1
    }
    return $results
  }

  foreach mode {func shift} {
    foreach corner {SS FF} {
      set reference [lindex [session lane $mode $corner] 0]
      set ::env(BUDGET_REFERENCE) $reference
      foreach line [session top $mode $corner] {
        lappend figures [list $mode $corner {*}$line]
      }
      unset ::env(BUDGET_REFERENCE)
    }
  }

  # Write every pin's figures
  set table [file join $work pins.tsv]
  set stream [open $table w]
  puts $stream "mode\tcorner\tlane\tpin\tdirection\tsetup_use_ps\tsetup_room_ps\thold_margin_ps\thold_need_ps"
  foreach row $figures {
    puts $stream [join $row "\t"]
  }
  close $stream
  puts "port_budgets: wrote $table ([llength $figures] rows)"

  # Sum up each group
  # Set-up figures are taken at SS, hold figures at SS and FF. A budget
  # holds in every placement when it lies between the largest use and the
  # smallest room, and a minimum delay when it lies between the largest need
  # and the smallest margin.
  set summary [file join $work budgets.tsv]
  set stream [open $summary w]
  puts $stream [join {group direction budget_ps mode setup_use_ps use_lane use_pin setup_room_ps room_lane room_pin
    hold_need_ps need_corner need_lane need_pin hold_margin_ps margin_corner margin_lane margin_pin pins} "\t"]
  puts ""
  puts [format "%-10s %-3s %6s %-5s | %8s %-20s %8s %-20s | %8s %-23s %8s %-23s" \
    group dir budget mode use "(lane pin)" room "(lane pin)" need "(corner lane pin)" margin "(corner lane pin)"]
  set missing 0
  foreach group $groups {
    lassign $group name direction budget mode patterns
    if {$mode eq "none"} {
      puts [format "%-10s %-3s %6d %-5s | not timed: held constant in every mode" $name $direction $budget -]
      puts $stream [join [list $name $direction $budget - - - - - - - - - - - - - - - 0] "\t"]
      continue
    }
    set use {}
    set room {}
    set need {}
    set margin {}
    set pins 0
    foreach row $figures {
      lassign $row row_mode corner lane pin row_direction setup_use setup_room hold_margin hold_need
      if {$row_mode ne $mode || [group_of $pin] ne $name} continue
      if {$corner eq "SS"} {
        incr pins
        if {$setup_use ne "-" && ($use eq "" || $setup_use > [lindex $use 0])} {
          set use [list $setup_use $lane $pin]
        }
        if {$setup_room ne "-" && ($room eq "" || $setup_room < [lindex $room 0])} {
          set room [list $setup_room $lane $pin]
        }
      }
      if {$hold_need ne "-" && ($need eq "" || $hold_need > [lindex $need 0])} {
        set need [list $hold_need $corner $lane $pin]
      }
      if {$hold_margin ne "-" && ($margin eq "" || $hold_margin < [lindex $margin 0])} {
        set margin [list $hold_margin $corner $lane $pin]
      }
    }
    if {$use eq "" || $room eq "" || $need eq "" || $margin eq ""} {
      puts "port_budgets: FAIL, group $name ($mode) has pins with no timing"
      incr missing
      continue
    }
    puts [format "%-10s %-3s %6d %-5s | %8.1f %-20s %8.1f %-20s | %8.1f %-23s %8.1f %-23s" \
      $name $direction $budget $mode [lindex $use 0] [lrange $use 1 2] [lindex $room 0] [lrange $room 1 2] \
      [lindex $need 0] [lrange $need 1 3] [lindex $margin 0] [lrange $margin 1 3]]
    puts $stream [join [list $name $direction $budget $mode {*}$use {*}$room {*}$need {*}$margin $pins] "\t"]
  }
  close $stream
  puts "port_budgets: wrote $summary"
  if {$missing} {
    exit 1
  }
  exit 0
}

# Session for one level, mode and corner
lassign $::env(BUDGET_SESSION) kind mode corner
set library_dir $platform/lib/NLDM
puts "port_budgets: $kind, $mode mode, $corner"

# Read the corner's libraries
# The kit links some of its files to others, so each file is read once.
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

# Stop on nets that the SPEF leaves without parasitics
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    error "port_budgets: cannot read the parasitic annotation report"
  }
  set unannotated 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  if {$unannotated} {
    error "port_budgets: $unannotated loaded drivers have no parasitics in $spef"
  }
}

set clock_tree_built 1

# Lane: the clock arrival at its reference register
# The lane's constraints count every port budget from the register whose
# clock arrives nearest the mean of all its registers' arrivals, each taken
# midway between early and late. The same register is found here in the
# lane views, timed from the clock pin without the driving cell that the
# lane's constraints put on it, because at the top the tree drives the pin.
if {$kind eq "lane"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $lane_views/sav_lane.v
  link_design sav_lane
  read_spef $lane_views/sav_lane.spef
  check_annotation $lane_views/sav_lane.spef
  read_sdc scripts/handoff_lane_model.sdc
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  set_propagated_clock [all_clocks]

  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *DFF* $cell_type] && ![string match SDF* $cell_type]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {abs($early) > 1e9 || abs($late) > 1e9} continue
    lappend arrivals [list [get_full_name $pin] $early $late]
  }
  if {[llength $arrivals] < 1000} {
    error "port_budgets: only [llength $arrivals] lane registers have a clock arrival"
  }
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + ([lindex $item 1] + [lindex $item 2]) / 2.0}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set best ""
  foreach item $arrivals {
    lassign $item name early late
    set distance [expr {abs(($early + $late) / 2.0 - $mean)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name $early $late]
    }
  }
  lassign $best distance name early late
  puts [format "port_budgets: %d lane registers, mean clock arrival %.1f ps, reference %s at %.1f (early) and %.1f (late)" \
    [llength $arrivals] $mean $name $early $late]
  puts "port_budgets: result $early $late $name"
  exit 0
}

# Top: every lane pin against the lane's reference register
lassign $::env(BUDGET_REFERENCE) reference_early reference_late reference_pin
set top_odb [setting BUDGET_TOP_ODB build/flow_top/results/asap7/sav_top/repair/6_final.odb]
set top_spef [setting BUDGET_TOP_SPEF_$corner build/signoff_keep/sav_top/$corner.spef]
read_liberty $lane_views/sav_lane_[dict get $lane_library_names $corner].lib
read_db $top_odb
read_spef $top_spef
check_annotation $top_spef
read_sdc constraints/sav_top_$mode.sdc
set period [get_property [get_clocks core_clk] period]

# Both levels' constraints set these uncertainties on core_clk
set setup_uncertainty 35.0
set hold_uncertainty 8.0

# Return the worst of a pin's rise and fall figures, or "" when untimed
proc worst {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

set lanes [get_cells -filter "ref_name == sav_lane" *]
if {[llength $lanes] != 8} {
  error "port_budgets: found [llength $lanes] lanes in $top_odb, expected 8"
}
set count 0
foreach lane $lanes {
  set lane_name [get_full_name $lane]
  if {![regexp {g_lane\\?\[(\d)\\?\]} $lane_name -> number]} {
    error "port_budgets: cannot read the lane number of $lane_name"
  }
  set clock_pin [get_pins -of_objects $lane -filter "lib_pin_name == core_clk"]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_late [get_property $clock_pin arrival_max_rise]
  puts [format "port_budgets: lane %d clock pin at %.1f (early) and %.1f (late)" $number $clock_early $clock_late]

  foreach pin [get_pins -of_objects $lane] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "core_clk" || [group_of $pin_name] eq ""} continue
    # Each figure is a port delay as the lane's constraints give one. The
    # top presents "use" (maximum) and "margin" (minimum), and the lane
    # model takes at most "room" and needs at least "need": the top's slack
    # at the pin is the difference.
    set setup_use -
    set setup_room -
    set hold_margin -
    set hold_need -
    set late [worst $pin arrival_max max]
    set early [worst $pin arrival_min min]
    set setup_slack [worst $pin slack_max min]
    set hold_slack [worst $pin slack_min min]
    if {[get_property $pin direction] eq "input"} {
      # Arrivals against the reference register's clock at the top
      if {$late ne ""} {
        set setup_use [expr {$late - $clock_late - $reference_late}]
      }
      if {$early ne ""} {
        set hold_margin [expr {$early - $clock_early - $reference_early}]
      }
    } else {
      # Required times as the output delays that the top presents
      if {$late ne "" && $setup_slack ne ""} {
        set required [expr {$late + $setup_slack}]
        set setup_use [expr {$period + $clock_early + $reference_early - $setup_uncertainty - $required}]
      }
      if {$early ne "" && $hold_slack ne ""} {
        set required [expr {$early - $hold_slack}]
        set hold_margin [expr {$clock_late + $reference_late + $hold_uncertainty - $required}]
      }
    }
    if {$setup_use ne "-" && $setup_slack ne ""} {
      set setup_room [expr {$setup_use + $setup_slack}]
    }
    if {$hold_margin ne "-" && $hold_slack ne ""} {
      set hold_need [expr {$hold_margin - $hold_slack}]
    }
    set values {}
    foreach value [list $setup_use $setup_room $hold_margin $hold_need] {
      lappend values [expr {$value eq "-" ? "-" : [format %.1f $value]}]
    }
    puts "port_budgets: result $number $pin_name [get_property $pin direction] $values"
    incr count
  }
}
puts "port_budgets: $count lane pins measured"
