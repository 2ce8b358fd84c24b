# Lane refusal ECO

set platform $::env(PLATFORM_DIR)
set frozen $::env(FROZEN_DIR)
set output $::env(OUTPUT_DIR)

# Fillers and taps stay out of the netlist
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

# Apply the LVT swaps of the main step to its routed lane
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "swap"} {
  read_db $output/final.odb
  set block [ord::get_db_block]
  set swap_file [open $output/lvt_swaps.txt]
  set count 0
  foreach line [split [string trim [read $swap_file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "lane_eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $swap_file
  puts "lane_eco: $count cells swapped in the routed lane"
  write_db $output/final.odb
  write_def $output/final.def
  write_verilog -remove_cells [physical_masters] $output/final.v
  exit
}

proc env_list {name} {
  if {![info exists ::env($name)]} {
    error "lane_eco: $name is not set"
  }
  return $::env($name)
}

# Swap slow cells on failing setup paths to LVT. The twins share the
# footprint and pins, so neither the placement nor the wiring changes.
proc swap_to_lvt {} {
  set swaps {}
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -slack_max 0.010]
    set count 0
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set sta_inst [$pin instance]
        set master [[[sta::sta_to_db_inst $sta_inst] getMaster] getName]
        if {![regexp {^(.*)_R$} $master -> base] || [[ord::get_db] findMaster ${base}_L] eq "NULL"} {
          continue
        }
        replace_cell $sta_inst ${base}_L
        lappend swaps [list [[sta::sta_to_db_inst $sta_inst] getName] ${base}_L]
        incr count
      }
    }
    if {$count == 0} {
      break
    }
  }
  return $swaps
}

# Read the frozen lane at both corners
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach file [env_list [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $file
  }
}
read_db $frozen/6_final.odb
read_sdc $frozen/6_final.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Report the frozen timing
puts "lane_eco: frozen lane, parasitics of its own extraction"
read_spef -corner slow $frozen/6_final.spef
read_spef -corner fast $frozen/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell's place
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set frozen_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "lane_eco: [dict size $frozen_cells] standard cells in the frozen lane"

remove_fillers

# Look up the frozen nets by instance and pin
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "lane_eco: instance $name is not in the frozen lane"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "lane_eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "lane_eco: net $name is not in the frozen lane"
  }
  return $net
}

proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Take the stage-3 compare terms from their driving gates. The registered
# per-way matches were swept as unloaded logic at the floorplan, and with
# them the gates that drove ways 1 to 3 only for those registers, so those
# ways are rebuilt from the gates' inputs.
set inputs [dict create]
dict set inputs learn_take [pin_net _24419_ Y]
dict set inputs any_hit [pin_net _28986_ Y]
dict set inputs iid_match_0 [pin_net _23857_ Y]
dict set inputs iid_part_1a [pin_net _24060_ Y]
dict set inputs iid_part_1b [pin_net _24334_ Y]
dict set inputs iid_miss_2a [pin_net _25386_ Y]
dict set inputs iid_miss_2b [pin_net _25498_ Y]
dict set inputs iid_miss_3 [pin_net _24962_ Y]
dict set inputs sub_match_0 [pin_net _23233_ Y]
dict set inputs sub_match_1 [pin_net _24391_ Y]
dict set inputs sub_miss_2 [pin_net _25024_ Y]
dict set inputs sub_match_3 [pin_net _24491_ Y]
dict set inputs valid_0 [pin_net _23116_ Y]
dict set inputs valid_1 [pin_net _23129_ Y]
dict set inputs valid_2 [pin_net _23107_ Y]
dict set inputs invalid_3 [pin_net _24429_ Y]
dict set inputs update_enable [pin_net _39848_ Y]
dict set inputs update_enable_n [pin_net _39913_ Y]
dict set inputs insert_low [pin_net _25504_ Y]
dict set inputs insert_2_n [pin_net _25501_ Y]
dict set inputs insert_3_n [pin_net _25925_ Y]

# List the input pins of a net, but those of the named cells
proc net_loads {net {except {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm getIoType] eq "OUTPUT" || $name in $except} {
      continue
    }
    lappend pins [list $name [[$iterm getMTerm] getName]]
  }
  return $pins
}

# Output pins that move to the new logic. The update terms are gated at
# their drivers, so that the late compare result does not run through the
# update logic again.
set outputs [dict create]
# The entry-0 clock-gate enables (_41359_) keep the ungated enable, because
# their insert terms carry the duplicate term and a refusal is a duplicate.
dict set outputs update_enable_kept [net_loads [dict get $inputs update_enable] _41359_]
dict set outputs update_enable_kept_n [net_loads [dict get $inputs update_enable_n]]
dict set outputs insert_low_kept [net_loads [dict get $inputs insert_low] _25849_]
dict set outputs insert_low_refresh [list {_25849_ B}]
dict set outputs insert_2_kept_n [net_loads [dict get $inputs insert_2_n]]
dict set outputs insert_3_kept_n [net_loads [dict get $inputs insert_3_n]]
dict for {port pins} $outputs {
  puts "lane_eco: $port drives [llength $pins] pins: $pins"
}

# Register pins, by register name
proc register {name} {
  return [find_inst [escape $name]]
}

# Tap a register output behind its strongest buffer where it has one. A
# tap on the flop's own output added about 6 fF of wire to the register-port
# address, which slowed the classifier and SRAM address paths by 40 ps.
proc tap_register {port register pin} {
  set net [[[register $register] findITerm $pin] getNet]
  set best_net $net
  set best_drive 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUFx(\d+)} [$master getName] -> drive]} {
      continue
    }
    if {$drive > $best_drive} {
      set best_drive $drive
      set best_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  dict set ::inputs $port $best_net
}

proc move_register_d {port bit register} {
  set inst [register $register]
  dict set ::inputs ${port}_next\[$bit\] [[$inst findITerm D] getNet]
  dict set ::outputs ${port}_refused\[$bit\] [list [list [$inst getName] D]]
}

foreach bit {0 1 2} suffix {_SDFF_PP0_ _SDFF_PP0_ _SDFF_PP1_} {
  tap_register s4_event_kind_n\[$bit\] "s4_event_kind\[$bit\]\$$suffix" QN
  tap_register s4_operation_n\[$bit\] "s4_operation\[$bit\]\$_SDFF_PP0_" QN
  move_register_d event_kind $bit "s4_event_kind\[$bit\]\$$suffix"
}
tap_register s4_event_valid_n {s4_event_valid$_DFF_P_} QN
tap_register reset_n {reset$_DFF_P_} QN
foreach bit {0 1 2 3} {
  tap_register occupied_n\[$bit\] "u_events.occupied\[$bit\]\$_SDFF_PP0_" QN
}
tap_register request_valid_n {u_regs.request_valid$_SDFFE_PP0P_} QN
tap_register request_wr_n {u_regs.request_wr$_DFFE_PP_} QN
tap_register clear_active_n {u_schedule.clear_active$_SDFF_PP1_} QN
for {set bit 0} {$bit < 12} {incr bit} {
  tap_register request_addr_n\[$bit\] "u_regs.request_addr\[$bit\]\$_DFFE_PP_" QN
}

# The lane logic sees evt_ready behind its input buffer
set ready_net [[$block findBTerm evt_ready] getNet]
foreach iterm [$ready_net getITerms] {
  set ready_net [[$iterm getInst] findITerm Y]
  set ready_net [$ready_net getNet]
}
dict set inputs evt_ready $ready_net

foreach bit {0 1 2 3} {
  move_register_d verdict $bit "vrd_data\[[expr {20 + $bit}]\]\$_SDFFE_PP0P_"
}
for {set counter 0} {$counter < 7} {incr counter} {
  move_register_d reason_count $counter "u_counters.g_counter\[$counter\].g_count.count_q\$_SDFF_PP0_"
}
# Entry 0 of the event queue drives the pins as evt_data
for {set entry 0} {$entry < 4} {incr entry} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set index [expr {93 * $entry + 86 + $bit}]
    if {$entry == 0} {
      set name "u_events.evt_data\[$index\]\$_SDFFE_PP0P_"
    } else {
      set name "u_events.entry\[$index\]\$_SDFFE_PP0P_"
    }
    move_register_d event_reason [expr {3 * $entry + $bit}] $name
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  move_register_d read_data $bit "u_regs.rbus_rdata\[$bit\]\$_SDFF_PP0_"
}

# Read the synthesized refusal cells
set netlist_file [open $::env(ECO_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
regsub -all {/\*.*?\*/} $netlist {} netlist

set cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_[LR])\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cells [list $master [string trimleft $name \\] $connections]
}
puts "lane_eco: [llength $cells] refusal cells in $::env(ECO_NETLIST)"
if {[llength $cells] == 0} {
  error "lane_eco: no cells read from $::env(ECO_NETLIST)"
}

# Name the counter's registers as the RTL does
proc cell_name {name} {
  if {$name eq "u_count_flop"} {
    return "u_counters.g_counter\\\[7\\\].g_count.count_q\$_SDFF_PP0_"
  }
  if {[regexp {^g_total\[(\d+)\]\.u_flop$} $name -> bit]} {
    return "u_counters.g_counter\\\[7\\\].g_count.total\\\[$bit\\\]\$_SDFFE_PP0P_"
  }
  return "eco_refusal_[string map {\[ _ \] _ . _ $ _} [string trimleft $name _]]"
}

# Create the cells and their own nets
set new_cells {}
set new_nets {}
set net_map [dict create]
proc eco_net {name} {
  global net_map new_nets
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  if {![dict exists $net_map $name]} {
    set net_name "eco_refusal_[string map {\[ _ \] _ . _ $ _} [string trimleft $name _\\]]"
    set net [odb::dbNet_create $::block $net_name]
    if {$net eq "NULL"} {
      error "lane_eco: net $net_name exists"
    }
    dict set net_map $name $net
    lappend new_nets $net
  }
  return [dict get $net_map $name]
}

foreach cell $cells {
  lassign $cell master_name name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "lane_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [cell_name $name]]
  if {$inst eq "NULL"} {
    error "lane_eco: cannot create [cell_name $name]"
  }
  lappend new_cells $inst
  foreach {pin net_name} $connections {
    if {$pin eq "CLK"} {
      continue
    }
    set net_name [string trimleft $net_name \\]
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
}

# Clock every new register from the leaf of its counter 6 twin
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set twin [string map [list "g_counter\\\[7\\\]" "g_counter\\\[6\\\]"] [$inst getName]]
  $clock_pin connect [[[find_inst $twin] findITerm CLK] getNet]
}

# Move the sink pins to the refusal outputs
set released_nets {}
dict for {port pins} $outputs {
  if {![dict exists $net_map $port]} {
    error "lane_eco: output $port has no net in the refusal cells"
  }
  set net [dict get $net_map $port]
  foreach pin_spec $pins {
    lassign $pin_spec inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    lappend released_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# Take the refresh of way 2 from the ungated insert term again. It was fed
# through the buffer of the insert term, which now carries the refusal.
set refresh_pin [[find_inst _25507_] findITerm A]
lappend released_nets [$refresh_pin getNet]
$refresh_pin disconnect
$refresh_pin connect [dict get $inputs insert_low]
global_connect
puts "lane_eco: [llength $new_cells] cells and [llength $new_nets] nets added"

# Write only the edited netlist, for a quick logic check before the layout work
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "netlist"} {
  write_verilog -remove_cells [physical_masters] $output/netlist.v
  exit
}

# Place each new cell at the centre of the cells that it connects
proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list $x $y $count]
}

# Cells fed only by other new cells find their place in a later round
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[$inst isPlaced]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      lassign [net_centre $net] net_x net_y net_count
      incr x $net_x
      incr y $net_y
      incr count $net_count
    }
    if {$count == 0} {
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells with the frozen ones held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the frozen cells that moved
set moved {}
dict for {name place} $frozen_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved $name
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    lappend moved $name
  }
}
puts "lane_eco: [llength $moved] of [dict size $frozen_cells] frozen cells moved"

# Nets to route: new nets, nets whose pins changed, nets of moved cells, and
# the SRAM data net that the frozen route shorted to VSS
set touched [dict create]
foreach net $new_nets {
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
foreach net $released_nets {
  dict set touched $net 1
}
dict for {port net} $inputs {
  dict set touched $net 1
}
foreach name $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
dict set touched [named_net {g_iid_macro\[3\].u_sram.rdata\[13\]}] 1
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "lane_eco: [dict size $touched] nets to route"

# Collect the patches of the frozen wiring. The wire path iterator returns
# segments and vias but not the patches (RECT) that the router added, so
# they are read from the frozen DEF.
set def_file [open $frozen/6_final.def]
set patches [dict create]
set def_scale 1.0
set in_nets 0
set net_name ""
while {[gets $def_file line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
      set def_scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
    }
    if {[string match "NETS *" $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    continue
  }
  if {[regexp {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+)[^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]} {
    dict lappend patches $net_name [list [$tech findLayer $layer] \
      [expr {round(($x + $dx0) * $def_scale)}] [expr {round(($y + $dy0) * $def_scale)}] \
      [expr {round(($x + $dx1) * $def_scale)}] [expr {round(($y + $dy1) * $def_scale)}]]
  }
}
close $def_file
puts "lane_eco: [dict size $patches] frozen nets with patches"

# Find the space of the new cells. Their pins need the low tracks above
# them, which the frozen route used freely over the fillers, so nets with
# wiring there on M1 to M3 are routed again too.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int(0.3 * $dbu)}]
set bin_size [expr {4 * $dbu}]
set cell_boxes [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $area x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend cell_boxes $bx,$by $area
    }
  }
}

proc over_new_cell {x0 y0 x1 y1} {
  global cell_boxes bin_size
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $cell_boxes $bx,$by]} {
        continue
      }
      foreach area [dict get $cell_boxes $bx,$by] {
        lassign $area a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold every other net's wiring as special wiring, so that the router treats
# it as fixed and works only on the touched nets. A routed net left as it is
# would be ripped up and routed again by the first pass over the whole lane.
set cleared 0
set held_nets {}
set held_wires {}
set held_swires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  $net clearGuides
  if {[dict exists $touched $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes {}
  set crossing 0
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_iterator begin $wire
  while {!$crossing && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$via getBottomLayer] getRoutingLevel]
        }
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        set layer [$shape getTechLayer]
        set level [$layer getRoutingLevel]
        lappend shapes [list $layer {*}$box]
      }
      if {$level <= 3 && [over_new_cell {*}$box]} {
        set crossing 1
        break
      }
    }
  }
  if {!$crossing && [dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lappend shapes $patch
      if {[[lindex $patch 0] getRoutingLevel] <= 3 && [over_new_cell {*}[lrange $patch 1 4]]} {
        set crossing 1
        break
      }
    }
  }
  if {$crossing} {
    odb::dbWire_destroy $wire
    dict set touched $net 1
    incr cleared
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}$shape NONE
  }
  $wire detach
  $net setSpecial
  lappend held_nets $net
  lappend held_wires $wire
  lappend held_swires $swire
}
puts "lane_eco: [llength $held_nets] nets held as fixed wiring, $cleared more routed again over the new cells"

# Drop the stored pin access, which the router rewrites only for the pins
# that it analyses
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# Route the touched nets. Ten passes are enough: in the first run the
# markers stopped at 19 after pass 9, and passes 10 to 20 took 35 minutes
# without removing any.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose

# Estimate timing from the global route and stop, which takes minutes where
# the detailed route takes an hour
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "estimate"} {
  foreach net $held_nets wire $held_wires swire $held_swires {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  estimate_parasitics -global_routing
  puts "lane_eco: ECO lane, global-route parasitics"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end \
    > $output/estimate_ends.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $output/estimate_setup.rpt
  set swaps [swap_to_lvt]
  puts "lane_eco: [llength $swaps] cells swapped from RVT to LVT"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end \
    > $output/estimate_ends_swapped.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    > $output/estimate_setup_swapped.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 > $output/estimate_hold_swapped.rpt
  exit
}
detailed_route -output_drc $output/route_drc.rpt -droute_end_iter 10 -or_seed 1 -verbose 1

# Give the held nets their own wiring back
foreach net $held_nets wire $held_wires swire $held_swires {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# Fill and connect supplies
filler_placement [env_list FILL_CELLS]
global_connect
check_placement

# Write the ECO lane. Extraction orders the wires again and drops the
# router's patches (RECT) from them, so every layout view is written first.
write_db $output/final.odb
write_def $output/final.def
write_verilog -remove_cells [physical_masters] $output/final.v

# Extract the routed lane at SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/final.spef
read_spef -corner slow $output/final.spef
read_spef -corner fast $output/final.spef

puts "lane_eco: ECO lane, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

set swaps [swap_to_lvt]
set swapped [llength $swaps]
puts "lane_eco: $swapped cells swapped from RVT to LVT"

puts "lane_eco: ECO lane after the swap"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $output/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $output/hold_fast.rpt

# Keep the swaps for the routed lane, which the swap step applies
set swap_file [open $output/lvt_swaps.txt w]
foreach swap $swaps {
  puts $swap_file $swap
}
close $swap_file

# Report moved and kept cells
set report [open $output/placement.rpt w]
set kept [expr {[dict size $frozen_cells] - [llength $moved]}]
puts $report "frozen_cells [dict size $frozen_cells]"
puts $report "kept [format {%d (%.2f%%)} $kept [expr {100.0 * $kept / [dict size $frozen_cells]}]]"
puts $report "moved [llength $moved]"
puts $report "new_cells [llength $new_cells]"
puts $report "rvt_to_lvt $swapped"
puts $report "touched_nets [dict size $touched]"
foreach name $moved {
  puts $report "moved $name"
}
close $report
puts "lane_eco: kept $kept of [dict size $frozen_cells] frozen cells"
