# Top repair on the routed top
#
# The last few hold misses at FF and the detailed route's last markers are
# mended here, after the timing stage's swaps, with the routed wiring of
# every other net kept. Nets over the slew limit on the extraction are
# repaired by the resizer, and a register input under the hold margin gets a
# delay cell beside its register. A cell whose pin the router could reach only
# beside a supply via stack (the markers between a signal and a supply) is
# moved along its row to where its pins are clear of the stacks. The nets of
# the new and moved cells are then routed again, and the router checks them
# against the wiring that stays.

set platform $::env(PLATFORM_DIR)
set input $::env(TOP_REPAIR_INPUT)
set output $::env(TOP_REPAIR_OUTPUT)
set hold_margin [expr {[info exists ::env(TOP_REPAIR_HOLD_MARGIN)] ? $::env(TOP_REPAIR_HOLD_MARGIN) : 8.0}]
set setup_margin 10.0

proc say {message} {
  puts "top_repair: $message"
}

# Read the swapped top with its extraction, at the three sign-off corners
source $platform/liberty_suppressions.tcl
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $input/6_1_fill.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc read_parasitics {} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::input/top_timing_eco.spef
  }
}
read_parasitics
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
read_parasitics

proc least_slack {paths} {
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

proc path_slack {delay corner pin} {
  return [least_slack [find_timing_paths -path_delay $delay -corner $corner -to $pin]]
}

proc hold_slack {pin} {
  set fast [path_slack min fast $pin]
  set typical [path_slack min typical $pin]
  if {$typical ne "" && ($fast eq "" || $typical < $fast)} {
    return $typical
  }
  return $fast
}

# Read the detailed route's markers
proc read_markers {file} {
  set markers {}
  set nets {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets [string map {\\ {}} $name]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $nets [list $x0 $y0 $x1 $y1] $layer]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|cellName)} $line]} {
      error "top_repair: unparsed line in $file: $line"
    }
  }
  close $in
  return $markers
}
set markers [read_markers $::env(TOP_REPAIR_MARKERS)]
say "[llength $markers] markers in $::env(TOP_REPAIR_MARKERS)"

# Start the incremental global route before any edit
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M5-M7
global_route -start_incremental
remove_fillers
set new_cells {}
set touched [dict create]

# Supply via stacks between M2 and M4, as boxes
set stacks {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[regexp {^(VIA23|VIA34)} [$via getName]]} {
        lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

# A clock buffer keeps its supplies within reach (flow/top/clock_rails.tcl)
set ::clock_rails_mode procs
source $::env(TOP_CLOCK_RAILS)
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Find free sites in the cell's row, clear of every supply via stack,
# nearest first; for a clock buffer, only sites within its supplies' reach
proc clear_place {inst} {
  global block stacks
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set row_stacks {}
  foreach stack $stacks {
    lassign $stack sx0 sy0 sx1 sy1
    if {[overlaps $sy0 $sy1 $y0 $y1]} {
      lappend row_stacks [list $sx0 $sx1]
    }
  }
  set row_cells {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlaps [$other_box yMin] [$other_box yMax] $y0 $y1]} {
      lappend row_cells [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set row_box ""
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] == $y0 && [$candidate xMin] <= [$box xMin] && [$candidate xMax] >= [$box xMax]} {
      set row_box $candidate
    }
  }
  if {$row_box eq ""} {
    return ""
  }
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set origin [$box xMin]
  for {set offset $step} {$offset < 200 * $step} {incr offset $step} {
    foreach x [list [expr {$origin - $offset}] [expr {$origin + $offset}]] {
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
      set clear 1
      foreach span [concat $row_stacks $row_cells] {
        if {[overlaps $x [expr {$x + $width}] {*}$span]} {
          set clear 0
          break
        }
      }
      if {$clear && [drives_clock $inst] &&
          [::clock_rails::cell_reach [$inst getMaster] $x $y0] > $::clock_rails::limit} {
        set clear 0
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

# Markers: move the cell whose pin meets a supply, and route the nets again
set moved 0
foreach marker $markers {
  lassign $marker type nets bbox layer
  set signals [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]
  foreach name $signals {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "top_repair: net $name of a marker is not in the design"
    }
    dict set touched $net 1
  }
  if {[llength $signals] != 1 || [llength $nets] != 2} continue

  # Take the signal's cell nearest the marker
  lassign $bbox x0 y0 x1 y1
  set mx [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set my [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set nearest ""
  set nearest_distance ""
  foreach iterm [[$block findNet [lindex $signals 0]] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set distance [expr {max(0, [$box xMin] - $mx, $mx - [$box xMax]) + max(0, [$box yMin] - $my, $my - [$box yMax])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq "" || $nearest_distance > $dbu} {
    say "marker at ($x0, $y0) on $layer: no cell of [lindex $signals 0] within 1 um, its nets are routed again only"
    continue
  }
  set x [clear_place $nearest]
  if {$x eq ""} {
    error "top_repair: no free place clear of the supply stacks for [$nearest getName] in its row"
  }
  set from [lindex [$nearest getLocation] 0]
  $nearest setLocation $x [lindex [$nearest getLocation] 1]
  incr moved
  foreach iterm [$nearest getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
  say [format "%s at a %s marker moved from x %.3f to %.3f um, clear of the supply stacks" \
    [$nearest getName] $type [expr {double($from) / $dbu}] [expr {double($x) / $dbu}]]
}
say "$moved cells moved clear of supply stacks"

# Clock slew: leaf nets split where a register's clock pin nears the limit
# The specification holds the register clock pins to 60 ps of slew at TT.
# The tree builder and the repairs after it size the leaf nets on the
# placement estimate, and on an extraction of the routed top a leaf net
# whose sinks spread apart can exceed the limit at its far pins. Each leaf
# net with a register clock pin over 80% of the limit at TT on the timing
# stage's extraction (flow/top/clock_slew.tcl) is split in two. This
# extraction and sign-off's read the same slew at a clock pin (59.5 and
# 59.47 ps at the worst pin of a trial top, runs/top_clock_slew.rst); the
# 12 ps below the limit are room for this stage's own route, which routes
# the split nets and their parents again. Its sinks fall into two groups (two-means on their
# locations), the group nearer the driver stays on the net, and the other
# moves to a copy of the driver, fed from the driver's input net and placed
# on the nearest free site to the group's centre where both supplies are
# within reach (flow/top/clock_rails.tcl), within three rows and 20 um of
# it, or else twelve rows and 30 um. The copy has the driver's master and a
# lighter load, so the clock arrives at the moved sinks through the same
# stage as before.
set clock_slew_split 0.8
proc centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
proc distance {inst point} {
  lassign [centre [list $inst]] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}
source $::env(TOP_CLOCK_SLEW)
set clock_slew_threshold [expr {$clock_slew_split * $::clock_slew::limit}]
set clock_slew [::clock_slew::read typical $clock_slew_threshold]
set slow_clock_nets [dict get $clock_slew nets]
say [format "clock slew at TT: worst %.1f ps at %s; %d of %d pins over %.0f ps; %d leaf nets over %.1f ps" \
  [dict get $clock_slew worst] [dict get $clock_slew pin] [dict get $clock_slew over] [dict get $clock_slew pins] \
  $::clock_slew::limit [dict size $slow_clock_nets] $clock_slew_threshold]
set clock_taken [::clock_rails::occupied]
set clock_copies 0
set clock_copy_cells {}
dict for {net slew} $slow_clock_nets {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$driver eq "" || [[$driver_inst getMaster] isBlock] || [llength $sinks] < 2} {
    say [format "clock net %s at %.1f ps: no cell driver or a single sink, left" [$net getName] $slew]
    continue
  }
  set input ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  if {$input eq ""} {
    say [format "clock net %s at %.1f ps: its driver has no input net, left" [$net getName] $slew]
    continue
  }
  # Two-means from the two sinks farthest apart
  set a ""
  set b ""
  set far -1
  foreach s $sinks {
    foreach t $sinks {
      set d [distance $s [centre [list $t]]]
      if {$d > $far} {
        set far $d
        set a $s
        set b $t
      }
    }
  }
  set centres [list [centre [list $a]] [centre [list $b]]]
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach s $sinks {
      set k [expr {[distance $s [lindex $centres 0]] <= [distance $s [lindex $centres 1]] ? 0 : 1}]
      lset groups $k [concat [lindex $groups $k] [list $s]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
    set centres [list [centre [lindex $groups 0]] [centre [lindex $groups 1]]]
  }
  set stay [expr {[distance $driver_inst [lindex $centres 0]] <= [distance $driver_inst [lindex $centres 1]] ? 0 : 1}]
  set moving [lindex $groups [expr {1 - $stay}]]
  if {![llength $moving] || [llength $moving] == [llength $sinks]} {
    say [format "clock net %s at %.1f ps: its sinks form one group, left" [$net getName] $slew]
    continue
  }
  set master [$driver_inst getMaster]
  set name top_repair_clock_copy_$clock_copies
  set copy [odb::dbInst_create $block $master $name]
  lassign [centre $moving] cx cy
  $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  set site [::clock_rails::nearest_site $copy $clock_taken]
  if {$site eq ""} {
    set site [::clock_rails::nearest_site $copy $clock_taken 12 30.0]
  }
  if {$site eq ""} {
    odb::dbInst_destroy $copy
    say [format "clock net %s at %.1f ps: no free site within the supplies' reach near its far sinks, left" \
      [$net getName] $slew]
    continue
  }
  # The orientation first: setLocation places the box's lower left corner
  # for the orientation that the cell has then
  lassign $site x y orient
  $copy setOrient $orient
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  dict lappend clock_taken $y [list $x [expr {$x + [$master getWidth]}]]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
  }
  lappend clock_copy_cells $copy
  dict set touched $net 1
  dict set touched $copy_net 1
  dict set touched $input 1
  incr clock_copies
  say [format "clock net %s at %.1f ps: %d of %d sinks moved to %s (%s) at (%.3f, %.3f) um" [$net getName] $slew \
    [llength $moving] [llength $sinks] $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
say "$clock_copies clock leaf nets split"

# Long wires: repeaters on nets over 90% of the slew limit on the extraction
# The resizer below reads no wire (it has no placement estimate in this
# session, EST-0027), and the slew twins read only cell pins, not ports,
# so neither mends a long wire such as an evt_data output's, whose last
# driver stands in the spine over 200 um above its pin at the die's south
# edge. A net whose pins or ports read over 90% of the limit at SS on the
# timing stage's extraction, and whose farthest load lies more than 40 um
# from its driver, gets repeaters every 60 um along an L path (first along
# y, then x) from the driver to that load, and its loads move to the last
# repeater. The loads must lie within 30 um of the farthest one; a net whose
# loads spread wider is reported and left.
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set slew_threshold 288.0
set repeater_spacing [expr {60 * $dbu}]
proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  set worst 0.0
  foreach pin [concat [get_pins -quiet -of_objects $sta_net] [get_ports -quiet -of_objects $sta_net]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $slew_threshold} {
    lappend long_nets [list $net $worst]
  }
}
set repeaters 0
foreach entry $long_nets {
  lassign $entry net worst
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    say [format "net %s at %.1f ps has no driver or no load, left" [$net getName] $worst]
    continue
  }
  lassign [term_location $driver] dx dy
  set far ""
  set far_distance -1
  foreach load $loads {
    lassign [term_location $load] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $far_distance} {
      set far $load
      set far_distance $distance
    }
  }
  lassign [term_location $far] fx fy
  set spread 0
  foreach load $loads {
    lassign [term_location $load] lx ly
    set spread [expr {max($spread, abs($lx - $fx) + abs($ly - $fy))}]
  }
  if {$far_distance <= 40 * $dbu} {
    say [format "net %s at %.1f ps: farthest load %.1f um from its driver, left to the resizer and the slew twins" \
      [$net getName] $worst [expr {double($far_distance) / $dbu}]]
    continue
  }
  if {$spread > 30 * $dbu} {
    say [format "net %s at %.1f ps: loads spread over %.1f um, left" [$net getName] $worst \
      [expr {double($spread) / $dbu}]]
    continue
  }
  set count [expr {max(1, int(ceil(double($far_distance) / $repeater_spacing)) - 1)}]
  set vertical [expr {abs($fy - $dy)}]
  # The chain runs from the driver's new net to the old net, which keeps its
  # loads and its name (a port's net keeps the port's name); an input port
  # that drives keeps the old net, and the loads move to the chain's end.
  set from_port [string match *dbBTerm* $driver]
  set chain_net [odb::dbNet_create $block top_repair_repeater_${repeaters}_in]
  dict set touched $net 1
  dict set touched $chain_net 1
  if {$from_port} {
    foreach load $loads {
      $load disconnect
      $load connect $chain_net
    }
    set upstream $net
    set last $chain_net
  } else {
    $driver disconnect
    $driver connect $chain_net
    set upstream $chain_net
    set last $net
  }
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$far_distance * $k / double($count + 1)}]
    if {$along <= $vertical} {
      set x $dx
      set y [expr {$dy + ($fy > $dy ? 1 : -1) * $along}]
    } else {
      set x [expr {$dx + ($fx > $dx ? 1 : -1) * ($along - $vertical)}]
      set y $fy
    }
    set name top_repair_repeater_${repeaters}
    set inst [odb::dbInst_create $block $repeater_master $name]
    [$inst findITerm A] connect $upstream
    if {$k == $count} {
      set repeater_net $last
    } else {
      set repeater_net [odb::dbNet_create $block ${name}_out]
      dict set touched $repeater_net 1
    }
    [$inst findITerm Y] connect $repeater_net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    set upstream $repeater_net
    incr repeaters
  }
  say [format "net %s at %.1f ps: %d repeaters over %.1f um to %s" [$net getName] $worst $count \
    [expr {double($far_distance) / $dbu}] [expr {[string match *dbBTerm* $far] ? [$far getName] : [[$far getInst] getName]}]]
}
say "[llength $long_nets] nets over $slew_threshold ps at SS, $repeaters repeaters added"

# Slew: repair the nets near the limit on the extracted top
# Sign-off's own extraction read 10 pins over the limit at SS on top run 13
# where the resizer, on this one, found 4 nets, so it repairs down to 90% of
# the limit. Every cell that it adds or resizes is legalized below, and its
# nets are routed again.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
set resized 0
set buffered 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    if {[dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    incr buffered
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
say "repair of slew and capacitance: $buffered cells added, $resized resized"

# A cell that the resizer put into a net of the clock network, or resized
# there, takes the nearest free site within its supplies' reach
# (flow/top/clock_rails.tcl) and is held in place while the stage legalizes
set clock_typed [::clock_rails::type_clock_nets]
set clock_repair_cells {}
foreach inst $new_cells {
  if {[drives_clock $inst]} {
    lappend clock_repair_cells $inst
    $inst setPlacementStatus UNPLACED
  }
}
set clock_taken [::clock_rails::occupied]
foreach inst $clock_repair_cells {
  set site [::clock_rails::nearest_site $inst $clock_taken]
  if {$site eq ""} {
    set site [::clock_rails::nearest_site $inst $clock_taken 12 30.0]
  }
  if {$site eq ""} {
    error "top_repair: no free site within the supplies' reach for the clock cell [$inst getName]"
  }
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend clock_taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
}
say "resizer in the clock network: $clock_typed nets typed CLOCK, [llength $clock_repair_cells] cells placed within the supplies' reach"

# Hold: delay cells at register and lane inputs
# Each register input under the margin at FF or TT gets the smallest delay
# cell that meets it, as long as the endpoint keeps the setup margin at SS.
# A lane's input is held to a larger margin, since flat timing
# (scripts/flat_timing.tcl) reads hold at FF up to 7.9 ps worse at a lane
# input than the top's timing on the lanes' views (runs/top_run15.rst,
# checks on the timing stage's layout). Where no delay cell
# gives a lane input that margin and keeps the setup margin, the largest
# that keeps it is taken, if it gives at least the register margin.
set lane_hold_margin [expr {[info exists ::env(TOP_REPAIR_LANE_HOLD_MARGIN)] ? $::env(TOP_REPAIR_LANE_HOLD_MARGIN) : 16.0}]
set hold_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc lane_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}
set hold_pins {}
set hold_seen [dict create]
foreach corner {fast typical} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {max($hold_margin, $lane_hold_margin)}]] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      if {[get_property $path slack] < $hold_margin} {
        say "output [get_full_name $pin] under the hold margin is left to its budget"
      }
      continue
    }
    set margin [expr {[lane_pin $pin] ? $lane_hold_margin : $hold_margin}]
    if {[get_property $path slack] < $margin && ![dict exists $hold_seen $pin]} {
      dict set hold_seen $pin 1
      lappend hold_pins $pin
    }
  }
}
set lane_hold_pins 0
foreach pin $hold_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set lane [lane_pin $pin]
  set margin [expr {$lane ? $lane_hold_margin : $hold_margin}]
  set before [hold_slack $pin]
  set net [$iterm getNet]
  set label [string map {[ _ ] {} . _ $ {} / _ \\ {}} [$register getName]]_[[$iterm getMTerm] getName]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_masters 0]] top_repair_hold_$label]
  set delayed [odb::dbNet_create $block top_repair_hold_${label}_out]
  $iterm disconnect
  $iterm connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  # Beside the register, or at a lane's pin
  if {$lane} {
    set pin_box [$iterm getBBox]
    $inst setLocation [$pin_box xMin] [$pin_box yMin]
    incr lane_hold_pins
  } else {
    $inst setLocation {*}[$register getLocation]
  }
  $inst setPlacementStatus PLACED
  set sta_inst [get_cells [$inst getName]]
  set chosen ""
  set fallback ""
  foreach master $hold_masters {
    replace_cell $sta_inst $master
    set hold [hold_slack $pin]
    set setup [path_slack max slow $pin]
    if {$setup ne "" && $setup < $setup_margin} break
    if {$hold >= $hold_margin} {
      set fallback $master
    }
    if {$hold >= $margin} {
      set chosen $master
      break
    }
  }
  if {$chosen eq "" && $lane && $fallback ne ""} {
    set chosen $fallback
  }
  if {$chosen eq ""} {
    error "top_repair: no delay cell gives [get_full_name $pin] its hold margin and keeps its setup margin"
  }
  replace_cell $sta_inst $chosen
  lappend new_cells $inst
  dict set touched $net 1
  dict set touched $delayed 1
  say [format "%s: %s, hold %.1f ps before, %.1f ps after (margin %.0f), setup %.1f ps" [get_full_name $pin] $chosen \
    $before [hold_slack $pin] $margin [path_slack max slow $pin]]
}
say [format "%d inputs under the hold margin at FF or TT: %d of lanes (margin %.0f ps), %d of registers (%.0f ps)" \
  [llength $hold_pins] $lane_hold_pins $lane_hold_margin [expr {[llength $hold_pins] - $lane_hold_pins}] $hold_margin]

# Legalize the new and resized cells with every other cell held in place
if {[llength $new_cells]} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Check the placement without fill
# The router sees no fill, as in the flow's own detailed route, and the fill
# goes in after it.
check_placement

# Route the touched nets again beside the wiring that stays
# The router can stop at a kept net that it rips up, with DRT-1231 (a pin
# without access point) or DRT-0206 (a net whose wiring no longer reaches
# one of its pins), and a second route in the same session can stop again on
# the first one's partial state. Such a net's wiring therefore goes before
# the route, in a session of its own: the nets are listed in
# flow/top/repair_reroute.txt, and the stage's recipe writes one met in a
# run to top_repair_reroute.txt in the results and starts a new session
# (three sessions at most).
proc read_reroute {file} {
  set entries {}
  if {![file exists $file]} {
    return $entries
  }
  set in [open $file]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(pin|net) (\S+)$} $line -> kind name]} {
      error "top_repair: unparsed line in $file: $line"
    }
    lappend entries [list $kind $name]
  }
  close $in
  return $entries
}
foreach entry [concat [read_reroute $::env(TOP_REPAIR_REROUTE)] [read_reroute $output/top_repair_reroute.txt]] {
  lassign $entry kind name
  if {$kind eq "pin"} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "top_repair: the cell of $name, listed for a new route, is not in the design"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "top_repair: the pin $name, listed for a new route, is not connected"
    }
    set net [$iterm getNet]
  } else {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "top_repair: the net $name, listed for a new route, is not in the design"
    }
  }
  dict set touched $net 1
  say "$kind $name: net [$net getName] is routed again (listed after a stopped route)"
}
dict for {net unused} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
say "[dict size $touched] nets routed again"
if {[dict size $touched]} {
  # The flow's own end iteration and seed
  if {[catch {detailed_route -output_drc $output/top_repair_drc.rpt -verbose 1 -droute_end_iter 20 -or_seed 1} message]} {
    error "top_repair: detailed route failed: $message"
  }
  say "[llength [read_markers $output/top_repair_drc.rpt]] markers after the repair"
} else {
  close [open $output/top_repair_drc.rpt w]
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# No clock buffer may stand out of its supplies' reach
set far [::clock_rails::out_of_reach]
say [format "clock rails: %d of %d clock buffers over %.1f um of rail from a supply stack" [llength $far] \
  [llength [::clock_rails::clock_drivers]] [ord::dbu_to_microns $::clock_rails::limit]]
if {[llength $far]} {
  error "top_repair: clock buffers out of their supplies' reach: [lmap inst [lrange $far 0 9] {$inst getName}]"
}
write_db $output/6_1_fill.odb
say "wrote $output/6_1_fill.odb"
