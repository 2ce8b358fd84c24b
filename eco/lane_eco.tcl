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

# Swap slow cells on setup paths under the margin (ps) to LVT. The twins
# share the footprint and pins, so neither the placement nor the wiring
# changes. Hold buffers keep their delay.
set swap_margin 5
proc swap_to_lvt {} {
  set swaps {}
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -slack_max $::swap_margin]
    set count 0
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set sta_inst [$pin instance]
        set master [[[sta::sta_to_db_inst $sta_inst] getMaster] getName]
        if {[string match HB* $master] || ![regexp {^(.*)_R$} $master -> base] || [[ord::get_db] findMaster ${base}_L] eq "NULL"} {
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

# Report the frozen timing with the parasitics of its sign-off run, which
# extracts each corner on its own
set signoff_spef [env_list SIGNOFF_SPEF_DIR]
puts "lane_eco: frozen lane, sign-off parasitics"
read_spef -corner slow $signoff_spef/SS.spef
read_spef -corner fast $signoff_spef/FF.spef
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
set logic_cells 0
dict for {name place} $frozen_cells {
  if {[[[ord::get_db] findMaster [lindex $place 3]] getType] eq "CORE"} {
    incr logic_cells
  }
}
puts "lane_eco: [dict size $frozen_cells] standard cells in the frozen lane, $logic_cells of them logic cells"

# Look up the frozen nets by instance and pin
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "lane_eco: instance $name is not in the frozen lane"
  }
  return $inst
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

# Registers by their RTL name. Yosys appends the kind of flop ($_SDFF_PP0_
# and the like), which can change between syntheses.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "lane_eco: register $name is not in the frozen lane"
  }
  return [dict get $::registers $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Follow a net back through buffers to the gate that forms it
proc unbuffered {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && [string match BUFx* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set inst [driver $net]
  }
  return $net
}

# Take a frozen gate's output. Synthesis numbers its gates anew on every
# run, so a gate of another kind stops the ECO before it edits the wrong
# logic.
proc gate_net {name master} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "lane_eco: $name is [[$inst getMaster] getName], not $master, so the lane is not lane run 4"
  }
  return [[$inst findITerm Y] getNet]
}

# Choose the write-data pins of the meta SRAM that take a hold buffer, on
# the frozen timing. The macro's clock pin is on its west edge and its clock
# net runs round the macro, so its clock arrives about 70 ps after the
# registers' clock. The margin is 15 ps because the ECO's own extraction
# found -7.5 ps at a pin that had more than 5 ps on the sign-off parasitics.
set hold_margin 15
set hold_pins {}
foreach pin [get_pins u_meta_sram.u_macro/wd_in*] {
  set slack [get_property [find_timing_paths -path_delay min -corner fast -to $pin] slack]
  if {$slack < $hold_margin} {
    lappend hold_pins [list $pin [sta::sta_to_db_pin $pin]]
  }
}
puts "lane_eco: [llength $hold_pins] write-data pins of the meta SRAM under $hold_margin ps of hold"

remove_fillers

# Stage-3 compare terms of lane run 4. The learn, the hit and the named
# matches are found by name. The other gates were matched to lane run 3's by
# their function over the registers and SRAM outputs (runs/lane_eco.rst).
# Lane run 4 forms the interface-ID match of way 0 from two gates, that of
# way 2 whole, and the miss of way 3 from two gates.
set inputs [dict create]
dict set inputs learn_take [unbuffered [[[register s4_learn_take] findITerm D] getNet]]
dict set inputs any_hit [unbuffered [[[register s4_any_hit] findITerm D] getNet]]
dict set inputs iid_match_0a [gate_net _24622_ AND4x1_ASAP7_75t_L]
dict set inputs iid_match_0b [gate_net _24797_ AND5x1_ASAP7_75t_L]
dict set inputs iid_part_1a [gate_net _24127_ AND4x1_ASAP7_75t_L]
dict set inputs iid_part_1b [gate_net _24277_ AND4x1_ASAP7_75t_L]
dict set inputs iid_match_2 [named_net {u_binding.way_iid_match\[2\]}]
dict set inputs iid_miss_3a [gate_net _25156_ OR4x2_ASAP7_75t_L]
dict set inputs iid_miss_3b [gate_net _25338_ OR4x2_ASAP7_75t_L]
dict set inputs sub_match_0 [named_net {u_binding.way_sub_match\[0\]}]
dict set inputs sub_match_1 [named_net {u_binding.way_sub_match\[1\]}]
dict set inputs sub_match_2 [named_net {u_binding.way_sub_match\[2\]}]
dict set inputs sub_match_3 [gate_net _24871_ AND4x1_ASAP7_75t_L]
dict set inputs valid_0 [gate_net _24685_ AOI21x1_ASAP7_75t_R]
dict set inputs valid_1 [gate_net _23811_ INVx1_ASAP7_75t_R]
dict set inputs valid_2 [gate_net _23021_ AOI21x1_ASAP7_75t_R]
dict set inputs invalid_3 [gate_net _25384_ AO21x1_ASAP7_75t_R]
dict set inputs kind_match_0 [gate_net _24690_ XNOR2x2_ASAP7_75t_R]
dict set inputs kind_match_1 [gate_net _23816_ XOR2x2_ASAP7_75t_R]
dict set inputs kind_match_2 [gate_net _23028_ XNOR2x2_ASAP7_75t_R]
dict set inputs no_match_3 [gate_net _24873_ NAND3x1_ASAP7_75t_L]
dict set inputs update_enable [gate_net _39714_ OA21x2_ASAP7_75t_L]
dict set inputs update_enable_n [gate_net _39642_ OAI21x1_ASAP7_75t_L]
foreach port {learn_take any_hit} {
  set inst [driver [dict get $inputs $port]]
  puts "lane_eco: $port is [[dict get $inputs $port] getName] of [$inst getName] ([[$inst getMaster] getName])"
}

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

# Output pins that move to the new logic. The buffer-write enable is gated
# at its two drivers. Lane run 4 forms every insert term in a gate or a
# buffer that takes the hit, so those pins take the hit or the duplicate
# instead, which keeps the late compare one gate from the clock-gate enables.
set outputs [dict create]
dict set outputs update_enable_kept [net_loads [dict get $inputs update_enable]]
dict set outputs update_enable_kept_n [net_loads [dict get $inputs update_enable_n]]
set insert_pins {{_25344_ B} {_25539_ B} {_31715_ B} {rebuffer5584 A} {rebuffer5591 A} {rebuffer5592 A}}
foreach pin_spec $insert_pins {
  lassign $pin_spec inst_name pin
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {[unbuffered $net] ne [dict get $inputs any_hit]} {
    error "lane_eco: $inst_name/$pin does not take the hit"
  }
}
dict set outputs hit_or_duplicate $insert_pins
dict for {port pins} $outputs {
  puts "lane_eco: $port drives [llength $pins] pins: $pins"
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

for {set bit 0} {$bit < 3} {incr bit} {
  tap_register s4_event_kind_n\[$bit\] "s4_event_kind\[$bit\]" QN
  tap_register s4_operation_n\[$bit\] "s4_operation\[$bit\]" QN
  move_register_d event_kind $bit "s4_event_kind\[$bit\]"
}
tap_register s4_event_valid_n s4_event_valid QN
tap_register reset_n reset QN
foreach bit {0 1 2 3} {
  tap_register occupied_n\[$bit\] "u_events.occupied\[$bit\]" QN
}
tap_register request_valid_n u_regs.request_valid QN
tap_register request_wr_n u_regs.request_wr QN
tap_register clear_active_n u_schedule.clear_active QN
for {set bit 0} {$bit < 12} {incr bit} {
  tap_register request_addr_n\[$bit\] "u_regs.request_addr\[$bit\]" QN
}

# The lane logic sees evt_ready behind its input buffer
set ready_net [[$block findBTerm evt_ready] getNet]
foreach iterm [$ready_net getITerms] {
  set ready_net [[$iterm getInst] findITerm Y]
  set ready_net [$ready_net getNet]
}

# Give the refusal its own delayed copy of evt_ready. The port's hold budget
# is 0 ps, and the refusal's path from it to the event reasons is only a few
# gates long. A new net never takes its cell's name, because Yosys cannot
# read a netlist in which a wire and an instance share one.
set ready_delay [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] eco_hold_evt_ready]
set ready_delayed [odb::dbNet_create $block eco_evt_ready_delayed]
[$ready_delay findITerm A] connect $ready_net
[$ready_delay findITerm Y] connect $ready_delayed
dict set inputs evt_ready $ready_delayed

foreach bit {0 1 2 3} {
  move_register_d verdict $bit "vrd_data\[[expr {20 + $bit}]\]"
}
for {set counter 0} {$counter < 7} {incr counter} {
  move_register_d reason_count $counter "u_counters.g_counter\[$counter\].g_count.count_q"
}
# Entry 0 of the event queue drives the pins as evt_data
for {set entry 0} {$entry < 4} {incr entry} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set index [expr {93 * $entry + 86 + $bit}]
    if {$entry == 0} {
      set name "u_events.evt_data\[$index\]"
    } else {
      set name "u_events.entry\[$index\]"
    }
    move_register_d event_reason [expr {3 * $entry + $bit}] $name
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  move_register_d read_data $bit "u_regs.rbus_rdata\[$bit\]"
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

# Fit the refusal cells to lane run 4
proc set_cell {master name connections} {
  set index [lsearch -exact -index 1 $::cells $name]
  if {$index < 0} {
    lappend ::cells [list $master $name $connections]
  } else {
    lset ::cells $index [list $master $name $connections]
  }
}

proc drop_cell {name} {
  set index [lsearch -exact -index 1 $::cells $name]
  if {$index < 0} {
    error "lane_eco: no refusal cell $name"
  }
  set ::cells [lreplace $::cells $index $index]
}

# Meet the two or three parts of each interface-ID match in the duplicate
# gate of its way
set_cell AND3x2_ASAP7_75t_L u_duplicate_0 {A iid_match_0a B iid_match_0b C way_candidate[0] Y way_duplicate[0]}
set_cell INVx2_ASAP7_75t_L u_candidate_2 {A candidate_2_n Y way_candidate[2]}
set_cell AND2x2_ASAP7_75t_L u_duplicate_2 {A iid_match_2 B way_candidate[2] Y way_duplicate[2]}
set_cell NOR3x1_ASAP7_75t_L u_duplicate_3 {A iid_miss_3a B iid_miss_3b C candidate_3_n Y way_duplicate[3]}
set_cell INVx2_ASAP7_75t_L u_sub_miss_2 {A sub_match_2 Y sub_miss_2}

# Form the hit or the duplicate for the insert terms as lane run 4 forms the
# hit, with one gate for each way and an OR of the four, so that it is no
# later than the hit. Each way's early term is its hit terms or its
# candidate, formed from the subscriber match in one gate, because that
# match comes only about 40 ps before the interface-ID match. Joining the
# duplicates to the hit after the hit's own OR4 added 40 to 80 ps.
foreach way_index {0 1 3} {
  set_cell INVx1_ASAP7_75t_L u_sub_miss_$way_index [list A sub_match_$way_index Y sub_miss_$way_index]
}
for {set way_index 0} {$way_index < 4} {incr way_index} {
  set_cell AND2x2_ASAP7_75t_L u_learn_valid_$way_index [list A learn_take B valid_$way_index Y learn_valid_$way_index]
}
set_cell INVx1_ASAP7_75t_L u_valid_3 {A invalid_3 Y valid_3}
for {set way_index 0} {$way_index < 3} {incr way_index} {
  set_cell AO32x2_ASAP7_75t_L u_either_$way_index [list A1 sub_match_$way_index A2 kind_match_$way_index \
    A3 valid_$way_index B1 sub_miss_$way_index B2 learn_valid_$way_index Y either_$way_index]
}
set_cell NAND2x1_ASAP7_75t_L u_candidate_3 {A sub_miss_3 B learn_valid_3 Y not_candidate_3}
set_cell AND2x2_ASAP7_75t_L u_neither_3 {A no_match_3 B not_candidate_3 Y neither_3}
set_cell AND3x2_ASAP7_75t_L u_hit_or_duplicate_0 {A iid_match_0a B iid_match_0b C either_0 Y hit_or_duplicate_0}
set_cell AND3x2_ASAP7_75t_L u_hit_or_duplicate_1 {A iid_part_1a B iid_part_1b C either_1 Y hit_or_duplicate_1}
set_cell AND2x2_ASAP7_75t_L u_hit_or_duplicate_2 {A iid_match_2 B either_2 Y hit_or_duplicate_2}
set_cell NOR3x2_ASAP7_75t_L u_hit_or_duplicate_3 {A iid_miss_3a B iid_miss_3b C neither_3 Y hit_or_duplicate_3}
set_cell NOR2x1_ASAP7_75t_L u_no_hit_01 {A hit_or_duplicate_0 B hit_or_duplicate_1 Y no_hit_or_duplicate_01}
set_cell NOR2x1_ASAP7_75t_L u_no_hit_23 {A hit_or_duplicate_2 B hit_or_duplicate_3 Y no_hit_or_duplicate_23}
set_cell NAND2x2_ASAP7_75t_L u_hit_or_duplicate {A no_hit_or_duplicate_01 B no_hit_or_duplicate_23 Y hit_or_duplicate}

# Drop the output gates of lane run 3's insert terms
foreach name {u_insert_low u_insert_low_refresh u_insert_2_n u_insert_3_n u_learn_duplicate} {
  drop_cell $name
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
  regexp {^(.*)\$_[A-Z0-9_]+$} [string map {g_counter[7] g_counter[6]} [string map {\\ {}} [$inst getName]]] -> twin
  $clock_pin connect [[[register $twin] findITerm CLK] getNet]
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

lappend new_cells $ready_delay
lappend new_nets $ready_delayed
lappend released_nets $ready_net

# Every new gate must drive a pin
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [llength [net_loads [$iterm getNet]]] == 0} {
      error "lane_eco: [$inst getName] drives nothing"
    }
  }
}

# Buffer the refusal nets of large fanout. The counter's clear term drives
# all 32 total bits from an AOI21x1, which gave 26.7 fF against 23 fF at FF.
foreach net $new_nets {
  set loads [net_loads $net]
  if {[llength $loads] <= 16} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] [$net getName]_buffer]
  set buffered [odb::dbNet_create $block [$net getName]_buffered]
  foreach pin_spec $loads {
    lassign $pin_spec inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lappend new_cells $buffer
  lappend new_nets $buffered
  puts "lane_eco: [$net getName] drives [llength $loads] pins through [$buffer getName]"
}
global_connect
puts "lane_eco: [llength $new_cells] cells and [llength $new_nets] nets added"

# Put a hold buffer in front of each write-data pin chosen above, just west
# of the pin
set hold_cells {}
foreach hold_pin $hold_pins {
  lassign $hold_pin pin iterm
  set bit [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] eco_hold_meta_$bit]
  set net [odb::dbNet_create $block eco_hold_meta_${bit}_delayed]
  set data_net [$iterm getNet]
  lappend released_nets $data_net
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $data_net
  [$inst findITerm Y] connect $net
  set box [$iterm getBBox]
  $inst setLocation [expr {[$box xMin] - 2 * [[$inst getMaster] getWidth]}] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  lappend new_nets $net
  lappend hold_cells [list $inst $iterm $pin]
}

# Size each hold buffer on both corners, the slowest that meets the hold
# margin unless it leaves less than the setup margin. The 5 fF of the SRAM
# pin makes an HB cell about twice as slow at SS as at FF, and some of these
# pins have only 90 ps of setup slack.
set setup_margin 25
foreach hold_cell $hold_cells {
  lassign $hold_cell inst iterm pin
  set chosen ""
  foreach master_name {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {
    replace_cell [get_cells [$inst getName]] $master_name
    set setup [get_property [find_timing_paths -path_delay max -corner slow -to $pin] slack]
    if {$chosen ne "" && $setup < $setup_margin} {
      break
    }
    set chosen $master_name
    set hold [get_property [find_timing_paths -path_delay min -corner fast -to $pin] slack]
    if {$hold >= $hold_margin} {
      break
    }
  }
  replace_cell [get_cells [$inst getName]] $chosen
  set hold [get_property [find_timing_paths -path_delay min -corner fast -to $pin] slack]
  set setup [get_property [find_timing_paths -path_delay max -corner slow -to $pin] slack]
  puts "lane_eco: [$inst getName] $chosen, hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
}
puts "lane_eco: [llength $hold_cells] hold buffers at the meta SRAM's write data"

# Size the delay of evt_ready on the event reasons that the refusal sets
set reason_pins {}
dict for {port pins} $outputs {
  if {[string match event_reason_refused* $port]} {
    lassign [lindex $pins 0] inst_name pin
    lappend reason_pins [get_pins [string map {\\ {}} $inst_name]/$pin]
  }
}
foreach master_name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
  replace_cell [get_cells eco_hold_evt_ready] $master_name
  set hold [get_property [find_timing_paths -path_delay min -corner fast -to $reason_pins] slack]
  if {$hold >= $hold_margin} {
    break
  }
}
puts "lane_eco: eco_hold_evt_ready $master_name, hold [format %.1f $hold] ps at the event reasons"

# Split the clock leaves of the bucket registers. Their leaf buffers sit
# 55 to 60 um from them, which gave 63.1 ps of clock slew at TT against 60 ps
# in entry 0 of the frozen lane, and up to 77.8 ps in entries 1 to 3 once the
# ECO's wires ran beside them. A buffer beside the far registers takes the
# clock from the leaf buffer's own input, so their clock arrives at about
# the same time.
set leaf_nets {}
for {set entry 0} {$entry < 4} {incr entry} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [[[register "u_pending.g_entry\[$entry\].bucket\[$bit\]"] findITerm CLK] getNet]
    if {$net ni $leaf_nets} {
      lappend leaf_nets $net
    }
  }
}
set split_count 0
foreach leaf_net $leaf_nets {
  set leaf_buffer [driver $leaf_net]
  set leaf_box [$leaf_buffer getBBox]
  set far_pins {}
  set x 0
  set y 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {abs([$box xMin] - [$leaf_box xMin]) + abs([$box yMin] - [$leaf_box yMin]) > 30 * [$block getDbUnitsPerMicron]} {
      lappend far_pins $iterm
      incr x [$box xMin]
      incr y [$box yMin]
    }
  }
  if {[llength $far_pins] < 2} {
    continue
  }
  set clock_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_bucket_$split_count]
  set clock_net [odb::dbNet_create $block eco_clknet_bucket_$split_count]
  $clock_net setSigType CLOCK
  [$clock_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$clock_buffer findITerm Y] connect $clock_net
  foreach iterm $far_pins {
    $iterm disconnect
    $iterm connect $clock_net
  }
  $clock_buffer setLocation [expr {$x / [llength $far_pins]}] [expr {$y / [llength $far_pins]}]
  $clock_buffer setPlacementStatus PLACED
  lappend new_cells $clock_buffer
  lappend new_nets $clock_net
  lappend released_nets $leaf_net [[$leaf_buffer findITerm A] getNet]
  puts "lane_eco: [llength $far_pins] clock pins of [$leaf_net getName] moved to [$clock_net getName]"
  incr split_count
}
global_connect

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

# Legalize the new cells with the frozen ones held. The counter and its
# read logic all have their centre in one spot, and packed there they left
# 371 of 447 route markers in one 10 um square, so each new cell keeps two
# sites free on either side.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set new_names [lmap inst $new_cells {$inst getName}]
set_placement_padding -instances [get_cells $new_names] -left 2 -right 2
detailed_placement
set_placement_padding -instances [get_cells $new_names] -left 0 -right 0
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

# Report the hold buffers that landed away from their pins
foreach hold_cell $hold_cells {
  lassign $hold_cell inst iterm pin
  set pin_box [$iterm getBBox]
  set cell_box [$inst getBBox]
  set distance [expr {(abs([$cell_box xMax] - [$pin_box xMin]) + abs([$cell_box yMin] - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 3} {
    puts "lane_eco: [$inst getName] is [format %.1f $distance] um from its pin"
  }
}

# Nets to route: new nets, nets whose pins changed and nets of moved cells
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

  # Put the sign-off parasitics back on the frozen nets. The global-route
  # estimate of the clock nets is up to 80 ps off. The touched nets take
  # the sign-off parasitics too, from before the edit, and only the new nets
  # keep the estimate.
  read_spef -corner slow $signoff_spef/SS.spef
  read_spef -corner fast $signoff_spef/FF.spef
  puts "lane_eco: ECO lane, sign-off parasitics on the frozen nets"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end \
    > $output/estimate_ends.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $output/estimate_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -format end \
    > $output/estimate_hold_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 > $output/estimate_hold.rpt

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
puts $report "frozen_logic_cells $logic_cells"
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
