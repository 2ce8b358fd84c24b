# Floorplan and scan targets

# Read the inputs
# CHECK_DB may be a DEF, which is read with the kit's LEFs and those in CHECK_LEFS.
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set config $::env(CHECK_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7

set misses 0
set checked 0
set opened 0

# Read the open items of this level
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set open_rows {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp "^\\s*(check_floorplan/$level/\\S+)\\s+(.*)\$" $line -> key reason]} {
      dict set open_rows $key [dict create reason $reason used 0]
    }
  }
  close $stream
}

# Report one figure against its target
# A miss that signoff/pending lists under check_floorplan/LEVEL/CHECK is open, not failed.
proc judge {name passed measured target} {
  incr ::checked
  if {$passed} {
    puts [format "PASS  %-22s %s (target %s)" $name $measured $target]
    return
  }
  set key "check_floorplan/$::level/[lindex $name 0]"
  foreach row [dict keys $::open_rows] {
    if {[string match $row $key]} {
      dict set ::open_rows $row used 1
      incr ::opened
      puts [format "OPEN  %-22s %s (target %s) \[open: %s\]" $name $measured $target [dict get $::open_rows $row reason]]
      return
    }
  }
  incr ::misses
  puts [format "FAIL  %-22s %s (target %s)" $name $measured $target]
}

# Report a figure that could not be read, which counts as a miss
proc unread {name why} {
  incr ::checked
  incr ::misses
  puts [format "FAIL  %-22s cannot be read: %s" $name $why]
}

# Report open rows that cover nothing, then the verdict
# Rows are judged only when a database was read, because most of them name its figures.
proc conclude {} {
  dict for {row entry} $::open_rows {
    if {$::database ne "" && ![dict get $entry used]} {
      incr ::checked
      incr ::misses
      puts [format "FAIL  %-22s nothing fails under it, so the row must be removed" $row]
    }
  }
  puts "check_floorplan: $::level, [expr {$::checked - $::misses - $::opened}] passed, $::opened open, $::misses failed"
  if {$::misses > 0} {
    puts "check_floorplan: FAIL"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

puts "check_floorplan: $level, database $database, settings $config"

# Read the flow settings
set settings {}
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream

# Set the targets of this level
if {$level eq "sav_lane"} {
  set top_layer M6
  set chain_count 4
  set macro_master fakeram_256x64
  set macro_count 7
} elseif {$level eq "sav_top"} {
  set top_layer M7
  set chain_count 9
  set macro_master sav_lane
  set macro_count 8
} else {
  puts "check_floorplan: unknown level $level"
  exit 2
}

# Check the routing layer setting
if {[dict exists $settings MAX_ROUTING_LAYER]} {
  set layer [dict get $settings MAX_ROUTING_LAYER]
  if {$level eq "sav_lane"} {
    # The partition owns M1 to M6. Its signals may stop below M6, which then
    # holds only its supply straps and pins.
    if {![regexp {^M([0-9])$} $layer -> layer_number]} {
      unread max_routing_layer "MAX_ROUTING_LAYER $layer is not a metal layer"
    } else {
      judge max_routing_layer [expr {$layer_number >= 2 && $layer_number <= 6}] $layer "at most $top_layer"
    }
  } else {
    judge max_routing_layer [expr {$layer eq $top_layer}] $layer $top_layer
  }
} else {
  unread max_routing_layer "$config sets no MAX_ROUTING_LAYER"
}

# Stop here when only the settings are given
if {$database eq ""} {
  puts [format "NOTE  %-22s no database of this level is given, so only its settings are checked" database]
  conclude
}

# Load the design
if {[string match *.def $database]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check that no signal pin lies above the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {$pin_count == 0} {
  unread pin_layers "no signal pin is placed"
} else {
  judge pin_layers [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] of $pin_count pin shapes above $top_layer [lrange $high_pins 0 4]" "none above $top_layer"
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set found 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $macro_master} { incr found }
}
judge macro_count [expr {$found == $macro_count && [llength $macros] == $macro_count}] \
  "$found $macro_master of [llength $macros] macros" "$macro_count $macro_master"

# Check that macros lie inside the core and on the manufacturing grid
set grid [$tech getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
set outside {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    lappend off_grid [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend outside "[$inst getName] (not placed)"
  }
}
judge macros_inside_core [expr {[llength $outside] == 0}] "[llength $outside] outside [lrange $outside 0 3]" "all inside"

# Compare the macros with the frozen layout's
# An ECO keeps every macro's location and orientation. CHECK_FROZEN_DEF
# names the frozen layout's DEF, whose COMPONENTS give both.
if {[info exists ::env(CHECK_FROZEN_DEF)]} {
  set frozen_def $::env(CHECK_FROZEN_DEF)
  set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set frozen_macros [dict create]
  set def_units 0
  if {[catch {open $frozen_def} stream]} {
    unread macros_frozen "$frozen_def: $stream"
  } else {
    while {[gets $stream line] >= 0} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} \
             $line -> name master x y orient]} {
        set frozen_master [[ord::get_db] findMaster $master]
        if {$frozen_master ne "NULL" && [$frozen_master isBlock]} {
          dict set frozen_macros [string map {\\ {}} $name] [list $x $y [dict get $def_orients $orient]]
        }
      }
    }
    close $stream
    set dbu_per_micron [$tech getDbUnitsPerMicron]
    if {$def_units <= 0} {
      unread macros_frozen "$frozen_def has no UNITS DISTANCE MICRONS line"
    } elseif {[dict size $frozen_macros] != [llength $macros]} {
      judge macros_frozen 0 "[dict size $frozen_macros] macros in the frozen layout, [llength $macros] here" \
        "every macro where the frozen layout has it"
    } else {
      set changed {}
      foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $frozen_macros $name]} {
          lappend changed "$name (not in the frozen layout)"
          continue
        }
        lassign [dict get $frozen_macros $name] x y orient
        set scale [expr {double($dbu_per_micron) / $def_units}]
        lassign [$inst getLocation] here_x here_y
        if {$here_x != round($x * $scale) || $here_y != round($y * $scale) || [$inst getOrient] ne $orient} {
          lappend changed "$name at ([um $here_x], [um $here_y]) [$inst getOrient], frozen ([um [expr {round($x * $scale)}]], [um [expr {round($y * $scale)}]]) $orient"
        }
      }
      judge macros_frozen [expr {[llength $changed] == 0}] \
        "[llength $changed] of [llength $macros] moved or turned [lrange $changed 0 1]" "every macro where the frozen layout has it"
    }
  }
}
judge macros_on_grid [expr {[llength $off_grid] == 0}] \
  "[llength $off_grid] off the [um $grid] um grid [lrange $off_grid 0 3]" "all on grid"

if {$level eq "sav_lane"} {

  # Measure utilization, fill left out
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {[info exists ::env(CHECK_FROZEN_DEF)]} {
    puts [format "utilization: %.1f of %.1f um2, not judged on an ECO layout, since the target holds at the start of placement" \
      $cell_area $core_area]
  } elseif {$core_area <= 0} {
    unread utilization "the core has no area"
  } else {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    judge utilization [expr {abs($utilization - 53.0) <= 1.0}] \
      [format "%.3f%% (%.1f of %.1f um2)" $utilization $cell_area $core_area] "53% within 1 point"
  }

  # Check macro orientation by column
  # The west column is mirrored so that its pins face the logic. The
  # macro between the columns keeps its pins on a vertical edge.
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    if {[$box xMin] == [$core xMin]} {
      judge "orient $name" [expr {$orient eq "MY"}] "$orient, west column" MY
    } elseif {[$box xMax] == [$core xMax]} {
      judge "orient $name" [expr {$orient eq "R0"}] "$orient, east column" R0
    } else {
      judge "orient $name" [expr {$orient in {R0 MY}}] "$orient, between the columns" "R0 or MY"
    }
  }

  # Check that every signal pin is on the south edge
  set astray {}
  set side_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr side_count
        if {[$box yMin] != [$die yMin]} {
          lappend astray [$bterm getName]
        }
      }
    }
  }
  if {$side_count == 0} {
    unread pin_side "no signal pin is placed"
  } else {
    judge pin_side [expr {[llength $astray] == 0}] \
      "[llength $astray] of $side_count off the south edge [lrange $astray 0 4]" "all on the south edge"
  }

} else {

  # Check lane orientation by row
  # Lanes of the bottom row are mirrored about the x axis so that both rows face the spine.
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {([$box yMin] + [$box yMax]) / 2 > $middle} {
      judge "orient [$inst getName]" [expr {$orient eq "R0"}] "$orient, north row" R0
    } else {
      judge "orient [$inst getName]" [expr {$orient eq "MX"}] "$orient, south row" MX
    }
  }

  # Find the monitor keep-out
  # The flow may block a clearance around the 40 x 40 um square, so a larger blockage is accepted.
  set die_width [um [$die dx]]
  set keepout_x [expr {$die_width / 3.0}]
  set keepout {}
  set best_offset 1e9
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    set height [um [expr {[$box yMax] - [$box yMin]}]]
    if {$width < 39.5 || $height < 39.5 || [$box yMax] < [$core yMax]} continue
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {abs($centre - $keepout_x) < $best_offset} {
      set best_offset [expr {abs($centre - $keepout_x)}]
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    judge monitor_blockage 0 "no hard placement blockage of 40 x 40 um or more at the north edge" "one"
  } else {
    set centre [expr {([um [$keepout xMin]] + [um [$keepout xMax]]) / 2.0}]
    judge monitor_blockage 1 [format "%.2f x %.2f um" [um [expr {[$keepout xMax] - [$keepout xMin]}]] \
      [um [expr {[$keepout yMax] - [$keepout yMin]}]]] "40 x 40 um or more at the north edge"
    judge monitor_centre [expr {abs($centre - $keepout_x) <= 1.0}] \
      [format "x = %.2f um" $centre] [format "%.2f um within 1 um" $keepout_x]

    # Check that the 40 x 40 um square is covered on M1 to M7
    set square_top [expr {min([$keepout yMax], [$die yMax])}]
    set square [list [ord::microns_to_dbu [expr {$centre - 20.0}]] [expr {$square_top - [ord::microns_to_dbu 40.0]}] \
      [ord::microns_to_dbu [expr {$centre + 20.0}]] $square_top]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] ne $name} continue
        if {[$shape xMin] <= [lindex $square 0] && [$shape yMin] <= [lindex $square 1] &&
            [$shape xMax] >= [lindex $square 2] && [$shape yMax] >= [lindex $square 3]} {
          set covered 1
        }
      }
      judge "monitor_obstruction $name" $covered [expr {$covered ? "covered" : "open"}] covered
    }
  }

  # Measure every channel between neighbouring lanes of a row
  # A channel holds cells when logic cells stand in it outside the monitor
  # keep-out. A plain channel, one that holds none, may be at most 12 um wide.
  set rows {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set channels {}
  dict for {row lanes} $rows {
    set lanes [lsort -integer -index 0 $lanes]
    for {set i 1} {$i < [llength $lanes]} {incr i} {
      lassign [lindex $lanes [expr {$i - 1}]] west_low west_edge row_top west_name
      lassign [lindex $lanes $i] east_edge
      set east_name [lindex $lanes $i 3]
      lappend channels [list $west_edge $row $east_edge $row_top "$west_name | $east_name"]
    }
  }
  if {![llength $channels]} {
    unread channel_width "no channel between lanes was found"
  }
  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high names
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} continue
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} continue
      incr cells
      set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set width [um [expr {$x_high - $x_low}]]
    set area [expr {$width * [um [expr {$y_high - $y_low}]]}]
    if {$keepout ne "" && [$keepout xMin] < $x_high && [$keepout xMax] > $x_low && [$keepout yMin] < $y_high && [$keepout yMax] > $y_low} {
      set overlap_x [expr {min([$keepout xMax], $x_high) - max([$keepout xMin], $x_low)}]
      set overlap_y [expr {min([$keepout yMax], $y_high) - max([$keepout yMin], $y_low)}]
      set area [expr {$area - [um $overlap_x] * [um $overlap_y]}]
    }
    set measured [format "%.2f um wide, y %.2f to %.2f, %d cells, %.1f%% of %.0f um2 (%s)" $width [um $y_low] [um $y_high] \
      $cells [expr {100.0 * $cell_area / $area}] $area $names]
    if {$cells > 0} {
      judge "channel [format %.0f [um $x_low]],[format %.0f [um $y_low]]" 1 "$measured, holds cells" "plain at most 12 um"
    } else {
      judge "channel [format %.0f [um $x_low]],[format %.0f [um $y_low]]" [expr {$width <= 12.0}] "$measured, plain" "plain at most 12 um"
    }
  }
}

# Trace the scan chains from each scan_in port
# A chain passes through buffers and inverters, and at the top through
# each lane from its scan_in pin to the scan_out pin of the same index.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next element of a scan chain after a net: the first scan_out port,
# lane scan input or flop SI pin found through buffers, inverters and delay
# cells, nearest first. A chain's net also feeds functional logic, and the
# late change's layout put functional buffers on such nets, so the first
# buffer among a net's loads need not be the chain's (the tracer that
# followed it read three of the late change's four chains as broken, where
# the scan shift simulation shifted all four).
proc chain_step {net} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        return [list out [$bterm getName]]
      }
    }
    set through {}
    foreach iterm [next_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        set out [$inst findITerm "scan_out\[$index\]"]
        if {$out ne "NULL"} { return [list lane [$out getNet]] }
      }
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend through $inst
      }
    }
    if {$depth < 8} {
      foreach inst $through {
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend queue [list $out [expr {$depth + 1}]] }
      }
    }
  }
  return {}
}

proc trace_chain {block start_net} {
  set net $start_net
  set flops 0
  set visited {}
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set step [chain_step $net]
    switch -- [lindex $step 0] {
      out { return [list [lindex $step 1] $flops] }
      lane { set net [lindex $step 1] }
      flop {
        incr flops
        set net [output_net [lindex $step 1]]
      }
      default { set net NULL }
    }
  }
  return [list "" $flops]
}

set stitched 0
set chain_lines {}
set inputs 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  incr inputs
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [next_loads $net]] == 0} continue
  lassign [trace_chain $block $net] end flops
  if {$end ne ""} {
    incr stitched
    lappend chain_lines "[$bterm getName] -> $end, $flops flops"
  } else {
    lappend chain_lines "[$bterm getName] ends after $flops flops without reaching scan_out"
  }
}
if {$inputs == 0} {
  unread scan_chains "the design has no scan_in port"
} elseif {[llength $chain_lines] == 0} {
  puts [format "NOTE  %-22s not stitched in this database (no scan_in port drives a load)" scan_chains]
} else {
  foreach line $chain_lines {
    puts "      $line"
  }
  judge scan_chains [expr {$stitched == $chain_count && [llength $chain_lines] == $stitched}] \
    "$stitched complete of [llength $chain_lines] started" $chain_count
}

conclude
