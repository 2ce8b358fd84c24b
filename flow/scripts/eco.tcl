# Timing ECO on a routed database
#
# Run by 'make run RUN_SCRIPT=flow/scripts/eco.tcl' in the flow's own
# environment, with FLOW_VARIANT=eco, so that RESULTS_DIR is the ECO's
# folder. Inputs:
#   ECO_ODB        the routed, filled database (6_final.odb of the base run)
#   ECO_SDC        its constraints (6_final.sdc)
#   ECO_SPEF_SLOW  and ECO_SPEF_FAST: parasitics of the sign-off run, or
#                  empty to extract them here
# Output: RESULTS_DIR/6_1_fill.odb and .sdc, which the flow's final report
# and GDS steps then take ('make do-6_report do-gds').
#
# One round: fillers out, repair of slew, setup and hold with the routed
# parasitics, the cells that were there before held in place while the new
# and resized ones are legalized, the wires of every net whose pins changed
# or moved destroyed, incremental global route, detailed route, fill.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

proc eco_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "eco: $name is not set"
  }
  return $default
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [eco_env ECO_ODB]
read_sdc [eco_env ECO_SDC]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_CTS_TCL)]} {
  # The level's clock wire setting, as its tree was built with
  source $::env(PRE_CTS_TCL)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed design
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast [eco_env ECO_SPEF_FAST]
} else {
  estimate_parasitics -global_routing
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Remember every cell's place and every net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Fillers out, then the repairs
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
}
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 60

# Legalize only new and resized cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells moved or changed, lose their wires
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $before $name] location master
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: [dict size $changed_cells] cells new, moved or resized; $rerouted nets to route again"
global_route -end_incremental

# Detailed route of the open nets, then fill
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
