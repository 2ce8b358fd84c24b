# Lane timing ECO

set platform $::env(PLATFORM_DIR)
set frozen $::env(FROZEN_DIR)
set signoff_spef $::env(SIGNOFF_SPEF_DIR)
set output $::env(OUTPUT_DIR)
set step [expr {[info exists ::env(LANE_ECO_STEP)] ? $::env(LANE_ECO_STEP) : "all"}]

proc say {message} {
  puts "lane_timing_eco: $message"
}

# Read the libraries of each sign-off corner
source $platform/liberty_suppressions.tcl
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# Give each corner the parasitics that sign-off extracted for it
proc read_signoff_spef {directory} {
  foreach {corner tag} {slow SS typical TT fast FF} {
    read_spef -corner $corner $directory/$tag.spef
  }
}

# Load the routed lane with the sign-off run's functional constraints. The
# port budgets count from the mean clock arrival, so the parasitics are read
# before the SDC, and again after it for the timer's reduced nets.
read_db $frozen/6_final.odb

# Extract the frozen lane as sign-off does, unless its sign-off parasitics
# are given. The technology LEF gives the cuts no resistance, so they take
# the platform's via values (setRC.tcl, in ohms here).
proc extract_lane {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::rcx_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::rcx_corner X
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

if {$signoff_spef eq ""} {
  set signoff_spef $output/frozen_spef
  file mkdir $signoff_spef
  extract_lane $signoff_spef/SS.spef
  file copy -force $signoff_spef/SS.spef $signoff_spef/TT.spef
  file copy -force $signoff_spef/SS.spef $signoff_spef/FF.spef
  say "extracted the frozen lane into $signoff_spef"
}
read_signoff_spef $signoff_spef
set ::clock_tree_built 1
source $::env(LANE_FUNC_SDC)
set_propagated_clock [all_clocks]
read_signoff_spef $signoff_spef
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing summary

proc endpoint_slacks {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc worst_slack {delay corner} {
  return [get_property [find_timing_paths -path_delay $delay -corner $corner] slack]
}

# Clock slew at TT of every register clock pin. The macros' clock pins are
# judged by their own Liberty limits, not the 60 ps of the clock check.
proc clock_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes typical $pin
    set text [sta::redirect_string_end]
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      lappend slews [list $pin [expr {max($rise, $fall)}]]
    }
  }
  return $slews
}

set clock_slew_limit 60.0
proc report_lane {title} {
  set setup [endpoint_slacks max slow]
  set tns [tcl::mathop::+ 0 {*}$setup]
  set line "$title: setup SS [format %.1f [worst_slack max slow]] ps ([llength $setup] endpoints, TNS [format %.1f $tns] ps)"
  foreach {corner tag} {fast FF typical TT slow SS} {
    append line ", hold $tag [format %.1f [worst_slack min $corner]] ps ([llength [endpoint_slacks min $corner]])"
  }
  set slews [lsort -real -decreasing -index 1 [clock_slews]]
  set over 0
  foreach item $slews {
    if {[lindex $item 1] > $::clock_slew_limit} {
      incr over
    }
  }
  append line ", clock slew TT [format %.1f [lindex $slews 0 1]] ps ($over pins over $::clock_slew_limit ps)"
  say $line
}

report_lane "frozen lane, sign-off parasitics"

# Name the scan inputs' buffered nets apart from their ports
# The netlist writer names a port's net after the port, so a buffered net
# that kept the port's name read back as the port driven twice and the
# buffer's input left undriven (lane run 7's structure check).
for {set index 0} {$index < 4} {incr index} {
  set buffer [$block findInst scan_in_buffer_$index]
  if {$buffer eq "NULL"} {
    error "lane_timing_eco: scan_in_buffer_$index not found"
  }
  set buffered [[$buffer findITerm Y] getNet]
  if {[$buffered getName] ne "scan_in_buffered_$index"} {
    say "[$buffered getName] renamed scan_in_buffered_$index"
    $buffered rename scan_in_buffered_$index
  }

  # The writer gives an input port's net no assign, so that net takes the port's name
  set port_net [[$buffer findITerm A] getNet]
  set port_name [[lindex [$port_net getBTerms] 0] getName]
  if {[$port_net getName] ne $port_name} {
    say "[$port_net getName] renamed $port_name"
    $port_net rename $port_name
  }
}

# Start the incremental global route from the frozen guides
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# Record every cell's place and master
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
    continue
  }
  dict set frozen_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
}
say "[dict size $frozen_cells] standard cells in the frozen lane"

# Setup: swaps within the footprint
#
# Two masters are twins when they share function, size and every signal pin
# shape, so a swap changes neither the placement nor the wiring. Drive
# strengths of one width (BUFx4f and BUFx5, for example) differ in their pin
# shapes, so on this lane only the LVT and RVT flavours of a cell are twins.
# SLVT and the flow's fractional drive strengths stay out of the lane, and
# delay cells are kept for hold.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set footprints [dict create]
set footprint_of [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match HB* $name]
        || [string match *xp* $name] || [string match *x1p* $name]
        || ![regexp {^(.*?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_[LR]$} $name -> function]} {
      continue
    }
    set key [list $function [$master getWidth] [$master getHeight] [pin_shapes $master]]
    dict lappend footprints $key $name
    dict set footprint_of $name $key
  }
}

proc twins {master_name} {
  if {![dict exists $::footprint_of $master_name]} {
    return {}
  }
  return [lsearch -all -inline -not -exact [dict get $::footprints [dict get $::footprint_of $master_name]] $master_name]
}

proc path_slack {delay corner pin} {
  return [get_property [find_timing_paths -path_delay $delay -corner $corner -to $pin] slack]
}

# Swap the cells of every setup path under the margin, once a round. An RVT
# cell whose only twin is its LVT flavour takes it. Where drive strengths
# share the footprint too, each twin is timed and the one that gives the
# endpoint the most slack is kept. Only the data path is touched, from the
# launching register on, so the clock tree keeps its cells. The paths are
# read before any swap, which clears the timer's path ends.
proc swap_setup_paths {margin {endpoints {}}} {
  set swaps [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set paths {}
    set scope {}
    if {[llength $endpoints]} {
      set scope [list -to $endpoints]
    }
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin {*}$scope] {
      set start [get_property $path startpoint]
      set cells {}
      foreach pin [[$path path] pins] {
        if {[$pin instance] eq [$start instance]} {
          break
        }
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
          lappend cells [$pin instance]
        }
      }
      lappend paths [list [get_property $path endpoint] $cells]
    }
    set visited [dict create]
    set changed 0
    foreach path $paths {
      lassign $path endpoint cells
      foreach sta_inst $cells {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[dict exists $visited $inst]} {
          continue
        }
        dict set visited $inst 1
        set original [[$inst getMaster] getName]
        set candidates [twins $original]
        if {[llength $candidates] == 1 && $candidates eq [regsub {_R$} $original _L]} {
          set best $candidates
        } else {
          set best $original
          set best_slack [path_slack max slow $endpoint]
          foreach twin $candidates {
            replace_cell $sta_inst $twin
            set slack [path_slack max slow $endpoint]
            if {$slack > $best_slack + 0.1} {
              set best $twin
              set best_slack $slack
            }
          }
        }
        if {$best ne [[$inst getMaster] getName]} {
          replace_cell $sta_inst $best
        }
        if {$best ne $original} {
          dict set swaps [$inst getName] $best
          incr changed
        }
      }
    }
    say "setup round $round: [llength $paths] endpoints under $margin ps, $changed cells swapped"
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

set setup_margin 10
set swaps [swap_setup_paths $setup_margin]

# Keep the slack reserved for the refusal at the clock gates it extends
set refusal_gates [get_pins -hierarchical u_pending.g_entry*.g_way*.u_iid_gate.u_gate/ENA]
say "[llength $refusal_gates] clock-gate enables reserved for the refusal"
set swaps [dict merge $swaps [swap_setup_paths 40 $refusal_gates]]
set swapped_lvt 0
dict for {name master} $swaps {
  set before [lindex [dict get $frozen_cells $name] 3]
  if {[string index $master end] eq "L" && [string index $before end] eq "R"} {
    incr swapped_lvt
  }
}
say "[dict size $swaps] cells swapped within their footprint, $swapped_lvt of them from RVT to LVT"
report_lane "after the swaps, sign-off parasitics"
if {$step eq "swap"} {
  exit
}

remove_fillers

# Hold: delay cells at the meta SRAM
#
# The meta SRAM's clock pin is on its west edge, and its clock net runs from
# a buffer east of the macro round its south end, so the macro's clock comes
# about 70 ps after that of the registers that write it. Every input of the
# macro with less than the margin of hold at FF gets a delay cell, unless it
# has too little setup at SS to pay for one: 60 ps, or 75 ps where the pin
# meets hold already. Each cell is put 2.5 um west of its pin.
set hold_margin 10
set hold_setup_room 60
set hold_setup_spare 75
set sram [$block findInst u_meta_sram.u_macro]
set sram_box [$sram getBBox]
set hold_cells {}
set new_cells {}
set new_nets {}
set released_nets {}
foreach pin [get_pins -of_objects [get_cells u_meta_sram.u_macro]] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_name [[$iterm getMTerm] getName]
  set hold [path_slack min fast $pin]
  if {$hold eq "" || $hold >= $hold_margin} {
    continue
  }
  set setup [path_slack max slow $pin]
  if {$setup < $hold_setup_room || ($hold >= 0 && $setup < $hold_setup_spare)} {
    say "$pin_name is left as it is: hold FF [format %.1f $hold] ps, setup SS [format %.1f $setup] ps"
    continue
  }
  set label [string map {[ _ ] {}} $pin_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R] timing_eco_hold_$label]
  set delayed [odb::dbNet_create $block timing_eco_hold_${label}_out]
  $iterm disconnect
  $iterm connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  set pin_box [$iterm getBBox]
  $inst setLocation [expr {[$sram_box xMin] - int(2.5 * $dbu)}] [$pin_box yMin]
  $inst setPlacementStatus PLACED
  lappend hold_cells [list $inst $pin $hold]
  lappend new_cells $inst
  lappend new_nets $delayed
  lappend released_nets $net
}
global_connect
say "[llength $hold_cells] inputs of the meta SRAM under $hold_margin ps of hold at FF"

# Hold: delay cells at other inputs
# A register input under this margin of hold at FF, other than the SRAMs',
# gets a delay cell beside its register, sized below as the SRAM's are.
# Output ports are left to the top.
set register_hold_margin 5
set register_holds 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $register_hold_margin] {
  set pin [get_property $path endpoint]
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
    continue
  }
  set register [$iterm getInst]
  if {[[$register getMaster] isBlock]} {
    continue
  }
  set hold [get_property $path slack]
  set net [$iterm getNet]
  set label [string map {[ _ ] {} . _ $ {} / _ \\ {}} [$register getName]]_[[$iterm getMTerm] getName]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster HB3xp67_ASAP7_75t_R] timing_eco_hold_$label]
  set delayed [odb::dbNet_create $block timing_eco_hold_${label}_out]
  $iterm disconnect
  $iterm connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  lappend hold_cells [list $inst $pin $hold]
  lappend new_cells $inst
  lappend new_nets $delayed
  lappend released_nets $net
  incr register_holds
}
global_connect
say "$register_holds register inputs under $register_hold_margin ps of hold at FF"

# Slew: stronger drivers
# A net whose loads see more than the Liberty limit at SS gets the next
# stronger drive of its driver's kind, up to three steps. The resized cell
# is legalized with the new ones.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc stronger_masters {master} {
  if {![regexp {^(.+?)x(\d+)(?:p(\d+))?(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind whole fraction - vt]} {
    return {}
  }
  set strength [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string match *xp* $name] || [string match *x1p* $name]} {
        continue
      }
      if {[regexp "^[string map {. \\.} $kind]x(\\d+)(?:p(\\d+))?f?_ASAP7_75t_${vt}\$" $name -> other_whole other_fraction]} {
        set other_strength [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.$other_fraction")}]
        if {$other_strength > $strength} {
          lappend found [list $other_strength $name]
        }
      }
    }
  }
  return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

set resized_cells {}
foreach pin_name [slew_violators] {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [lsearch -exact $resized_cells $driver] >= 0} {
    continue
  }
  set before [[$driver getMaster] getName]
  foreach master_name [lrange [stronger_masters [$driver getMaster]] 0 2] {
    replace_cell [get_cells [$driver getName]] $master_name
    if {[lsearch -exact [slew_violators] $pin_name] < 0} {
      break
    }
  }
  say "[$driver getName] $before to [[$driver getMaster] getName] for the slew at $pin_name"
  lappend resized_cells $driver
  foreach other [$driver getITerms] {
    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
      lappend released_nets [$other getNet]
    }
  }
}
say "[llength $resized_cells] drivers resized, [llength [slew_violators]] pins still over the slew limit at SS"

# Clock slew: split the far clock leaves
#
# Leaf buffers that stand 55 to 60 um from some of their registers (the
# pending buffer's bucket registers, south of their entries) give those
# pins up to 63 ps of slew at TT. Registers more than 30 um from their leaf
# buffer move to a twin of the buffer, which takes the clock from the leaf
# buffer's own input, so their clock arrives about when it did. Leaves are
# split where some pin is within 5 ps of the limit.
#
# The twin stands a third of the way from the leaf buffer to those
# registers. Placed beside them in a first layout, its 90 um input wire
# slowed the edge at the leaf buffers of the same net, which then clocked
# their own registers 7 to 10 ps later at FF and broke hold at two scan
# inputs.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set clock_slew_target [expr {$clock_slew_limit - 5.0}]
set leaf_nets {}
foreach item [clock_slews] {
  lassign $item pin slew
  if {$slew <= $clock_slew_target} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ni $leaf_nets} {
    lappend leaf_nets $net
  }
}

set far_distance [expr {30 * $dbu}]
set split_count 0
foreach leaf_net $leaf_nets {
  set leaf_buffer [driver $leaf_net]
  set leaf_box [$leaf_buffer getBBox]
  set far_pins {}
  set near_pins 0
  set x 0
  set y 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {abs([$box xMin] - [$leaf_box xMin]) + abs([$box yMin] - [$leaf_box yMin]) > $far_distance} {
      lappend far_pins $iterm
      incr x [$box xMin]
      incr y [$box yMin]
    } else {
      incr near_pins
    }
  }
  if {![llength $far_pins] || !$near_pins} {
    say "[$leaf_net getName] is left as it is: [llength $far_pins] far and $near_pins near pins"
    continue
  }
  set clock_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] timing_eco_clock_leaf_$split_count]
  set clock_net [odb::dbNet_create $block timing_eco_clock_leaf_${split_count}_out]
  $clock_net setSigType CLOCK
  set input_net [[$leaf_buffer findITerm A] getNet]
  [$clock_buffer findITerm A] connect $input_net
  [$clock_buffer findITerm Y] connect $clock_net
  foreach iterm $far_pins {
    $iterm disconnect
    $iterm connect $clock_net
  }
  set x [expr {[$leaf_box xMin] + ($x / [llength $far_pins] - [$leaf_box xMin]) / 3}]
  set y [expr {[$leaf_box yMin] + ($y / [llength $far_pins] - [$leaf_box yMin]) / 3}]
  $clock_buffer setLocation $x $y
  $clock_buffer setPlacementStatus PLACED
  lappend new_cells $clock_buffer
  lappend new_nets $clock_net
  lappend released_nets $leaf_net $input_net
  say "[llength $far_pins] clock pins of [$leaf_net getName] moved to [$clock_net getName]"
  incr split_count
}
global_connect

# Estimate the edited nets
#
# Every net that the edits touched is estimated, and every other net keeps
# the sign-off parasitics. A SPEF read on an edited net would put its old
# pins on it, and a net that a read SPEF leaves out has no parasitics at
# all, so each corner reads the sign-off file without the edited nets and
# with their estimate appended. The estimate is written in ps, fF and kohm,
# the sign-off files in ns, pF and ohm.
proc write_spef_without {source target skipped} {
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set in_map 0
  set keep 1
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set in_map 0
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set keep [expr {![dict exists $skipped [string map {\\ {}} $net]]}]
    }
    if {$keep} {
      puts $out $line
    }
    if {[string match {\*END*} $line]} {
      set keep 1
    }
  }
  close $in
  close $out
}

proc append_estimate {estimate target wanted} {
  set in [open $estimate]
  set out [open $target a]
  set keep 0
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net cap]} {
      set keep [dict exists $wanted [string map {\\ {}} $net]]
      set section ""
      set line "*D_NET $net [expr {$cap / 1000.0}]"
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$section eq "CAP" && [regexp {^(.*) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value / 1000.0}]"
    } elseif {$section eq "RES" && [regexp {^(.*) (\S+)$} $line -> head value]} {
      set line "$head [expr {$value * 1000.0}]"
    }
    if {$keep} {
      puts $out $line
    }
    if {$section eq "END"} {
      set keep 0
    }
  }
  close $in
  close $out
}

set edited_nets [lsort -unique [concat $new_nets $released_nets]]
set skipped [dict create]
foreach net $edited_nets {
  dict set skipped [string map {\\ {}} [$net getName]] 1
}
file mkdir $output/spef_kept $output/spef_estimate
foreach tag {SS TT FF} {
  write_spef_without $signoff_spef/$tag.spef $output/spef_kept/$tag.spef $skipped
}
say "[llength $edited_nets] edited nets left out of the sign-off parasitics"

proc estimate_edited {kind} {
  estimate_parasitics -$kind -spef_file $::output/spef_estimate/edited.spef
  foreach {corner tag} {slow SS typical TT fast FF} {
    file copy -force $::output/spef_kept/$tag.spef $::output/spef_estimate/$tag.spef
    append_estimate $::output/spef_estimate/edited_$corner.spef $::output/spef_estimate/$tag.spef $::skipped
  }
  read_signoff_spef $::output/spef_estimate
}

# Keep the new cells off the frozen clock wiring on M1 to M3 within 20 um
# of them, so that the clock nets' guides stay clear of new pins. In a first
# layout a bucket leaf that ran over a new clock buffer was routed round it
# on M3 and its registers' clock slew rose from 48 to 79 ps at TT.
proc wire_shapes {wire} {
  set shapes {}
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      lappend shapes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set reach [expr {20 * $dbu}]
set keep_out [expr {int(0.3 * $dbu)}]
set blockages {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL" || $net in $edited_nets} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape level x0 y0 x1 y1
    if {$level > 3} {
      continue
    }
    foreach inst $new_cells {
      lassign [$inst getLocation] x y
      if {$x0 < $x + $reach && $x1 > $x - $reach && $y0 < $y + $reach && $y1 > $y - $reach} {
        lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] \
          [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
        break
      }
    }
  }
}
say "[llength $blockages] placement blockages over frozen clock wiring"

# Legalize the new cells with every frozen cell held in place. Each new cell
# keeps a site free on either side for its pins' access.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_cells} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set new_names [lmap inst $new_cells {$inst getName}]
set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Count the frozen cells that moved
set moved {}
dict for {name place} $frozen_cells {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    lappend moved $name
  }
}
say "[llength $moved] of [dict size $frozen_cells] frozen cells moved, [llength $new_cells] cells added"

estimate_edited placement

# Size each delay cell in place on both corners. Each was placed at the
# width of the largest, so a smaller one stays legal. The first that gives
# the margin of hold is kept, unless it leaves less than 40 ps of setup at
# SS. A delay cell takes about three times as long at SS as at FF, and in
# earlier layouts the HB cells at the address pins broke setup there, so a
# pin that meets hold already gets at most a BUFx2.
set hold_setup_margin 40
foreach hold_cell $hold_cells {
  lassign $hold_cell inst pin before
  set chosen ""
  set masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  if {$before >= 0} {
    set masters [lrange $masters 0 0]
  }
  foreach master_name $masters {
    replace_cell [get_cells [$inst getName]] $master_name
    if {$chosen ne "" && [path_slack max slow $pin] < $hold_setup_margin} {
      break
    }
    set chosen $master_name
    if {[path_slack min fast $pin] >= $hold_margin} {
      break
    }
  }
  replace_cell [get_cells [$inst getName]] $chosen
  say "[$inst getName] [lindex [split $chosen _] 0]: hold FF [format %.1f $before] to\
    [format %.1f [path_slack min fast $pin]] ps, setup SS [format %.1f [path_slack max slow $pin]] ps"
}

estimate_edited placement
report_lane "edited lane, placement estimate on [llength $edited_nets] edited nets"

# Nets whose pins the edits changed
set touched [dict create]
foreach net $edited_nets {
  dict set touched $net 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
say "[dict size $touched] nets to route again from new guides"

# Give the touched nets new guides, the others keep the frozen ones
global_route -end_incremental -verbose

# Stop at the global route's estimate when only that is wanted
if {$step eq "estimate"} {
  estimate_edited global_routing
  report_lane "edited lane, global-route estimate on the touched nets"
  report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end \
    > $output/estimate_setup_SS.rpt
  report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end \
    > $output/estimate_hold_FF.rpt
  exit
}

# Route every signal net again from its guides
# Frozen wiring held as fixed special wiring left corner-spacing markers
# where the new routes met it, because the router checks no corner spacing
# against special wiring, and kept as ordinary wiring it is ripped up by the
# router's first pass over the whole lane anyway (runs/lane_timing_eco_route.rst).
# With every signal wire taken out, the router checks all of them together.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
say "$cleared signal nets cleared, routing the whole lane from its guides"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
detailed_route -output_drc $output/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set stream [open $output/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
say "the detailed route left $markers markers"

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the lane. Extraction drops the router's patches, so every layout
# view is written first.
proc physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}
write_db $output/6_final.odb
write_def $output/6_final.def
write_verilog -remove_cells [physical_masters] $output/6_final.v
say "wrote $output/6_final.odb, .def and .v"

# Extract the routed lane
extract_lane $output/6_final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $output/6_final.spef
}
report_lane "ECO lane, extracted"

# Reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $output/setup_SS.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $output/hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt
set report [open $output/clock_slew_TT.rpt w]
foreach item [lrange [lsort -real -decreasing -index 1 [clock_slews]] 0 19] {
  puts $report "[format %.1f [lindex $item 1]] [get_full_name [lindex $item 0]]"
}
close $report

set report [open $output/eco.rpt w]
puts $report "frozen_cells [dict size $frozen_cells]"
puts $report "moved [llength $moved]"
puts $report "swapped [dict size $swaps]"
puts $report "swapped_rvt_to_lvt $swapped_lvt"
puts $report "hold_cells [llength $hold_cells]"
puts $report "clock_buffers $split_count"
puts $report "touched_nets [dict size $touched]"
dict for {name master} $swaps {
  puts $report "swap $name [lindex [dict get $frozen_cells $name] 3] $master"
}
foreach hold_cell $hold_cells {
  lassign $hold_cell inst pin before
  puts $report "hold [$inst getName] [[$inst getMaster] getName]"
}
foreach name $moved {
  puts $report "moved $name"
}
close $report
say "done, outputs in $output"
