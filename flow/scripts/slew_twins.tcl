# Slew repair by footprint twins on a routed block
#
# The repairs in the flows may not size the scan flops: SDF* is on the
# flows' don't-use list, so that synthesis and the repairs never add one.
# On top run 13 the repair stage still left two scan flops whose QN drives
# the next flop's SI beside it and a functional load 57 and 70 um away
# (desc_capture_data[1410] and station 6's rbus_return_rdata[27]); sign-off
# read 327.5 and 346.8 ps at SS on those loads against 320 ps. The late
# change's route of every signal net left an AND2 at 320.7 ps. This script
# times the routed block on its own extraction and gives each cell whose
# output net has a pin over 90% of the slew limit at SS the footprint twin
# (the LVT flavour, or a drive strength of the same size and pin shapes)
# that lowers that slew most, where hold at FF through the cell keeps its
# margin and setup through it at SS keeps its margin or does not fall. A
# twin has the same size and pin shapes, so no cell moves and no wire
# changes.
#
# Extraction orders each net's wiring again and drops the router's patches,
# so it runs in a session of its own, which writes only the SPEF file
# (SLEW_SPEF unset), and the swaps in a second session, which reads it.

set platform $::env(PLATFORM_DIR)
set database $::env(SLEW_DB)
set spef $::env(SLEW_SPEF_FILE)
set limit_ps 320.0
set share [expr {[info exists ::env(SLEW_SHARE)] ? $::env(SLEW_SHARE) : 0.9}]
set hold_margin 5.0
set setup_margin 10.0

proc say {message} {
  puts "slew_twins: $message"
}

source $platform/liberty_suppressions.tcl
set corners {slow fast}
if {[info exists ::env(TYPICAL_LIB_FILES)]} {
  set corners {slow typical fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $database
set block [ord::get_db_block]

# The cuts take the platform's via values (setRC.tcl, in ohms), as in the
# timing stage
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {![info exists ::env(SLEW_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  say "extracted [$block getName] into $spef"
  exit
}

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}
# The functional mode's constraints count the port budgets from the mean
# clock arrival, so the parasitics are read before them and again after
read_parasitics
set ::clock_tree_built 1
source $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_parasitics
source $::env(FOOTPRINT_TWINS)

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

# The worst slew at SS on the pins of a cell's output nets, and the nets
proc output_slew {sta_inst} {
  set worst 0.0
  foreach out [get_pins -of_objects $sta_inst -filter "direction==output"] {
    # An output with no net (an unused QN, for one) reads as NULL
    set net [get_nets -quiet -of_objects $out]
    if {$net eq "" || $net eq "NULL"} continue
    foreach pin [get_pins -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc hold_through {sta_inst} {
  set least ""
  foreach out [get_pins -of_objects $sta_inst -filter "direction==output"] {
    set slack [least_slack [find_timing_paths -path_delay min -corner fast -through $out]]
    if {$slack ne "" && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  return $least
}

proc setup_through {sta_inst} {
  set least ""
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [least_slack [find_timing_paths -path_delay max -corner slow -through $pin]]
    if {$slack ne "" && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  return $least
}

# Cells with a twin whose output nets carry a pin over the threshold
set threshold [expr {$share * $limit_ps}]
set over {}
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {![llength [::footprint_twins [[$inst getMaster] getName]]]} continue
  set slew [output_slew $sta_inst]
  if {$slew > $threshold} {
    lappend over [list $sta_inst $slew]
  }
}
say "[llength $over] cells with a twin drive a pin over [format %.1f $threshold] ps at SS"

set swapped 0
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry sta_inst before
  set inst [sta::sta_to_db_inst $sta_inst]
  set original [[$inst getMaster] getName]
  set hold_before [hold_through $sta_inst]
  set setup_before [setup_through $sta_inst]
  set best $original
  set best_slew $before
  foreach twin [::footprint_twins $original] {
    replace_cell $sta_inst $twin
    set slew [output_slew $sta_inst]
    set hold [hold_through $sta_inst]
    set setup [setup_through $sta_inst]
    set hold_ok [expr {$hold eq "" || $hold >= $::hold_margin || ($hold_before ne "" && $hold >= $hold_before)}]
    set setup_ok [expr {$setup eq "" || $setup >= $::setup_margin || ($setup_before ne "" && $setup >= $setup_before)}]
    if {$hold_ok && $setup_ok && $slew < $best_slew - 0.1} {
      set best $twin
      set best_slew $slew
    }
  }
  replace_cell $sta_inst $best
  if {$best ne $original} {
    incr swapped
  }
  say [format "%s: %s, %.1f ps before, %s %.1f ps after" [$inst getName] $original $before $best $best_slew]
}
say "$swapped cells swapped within their footprint"

set left 0
foreach entry $over {
  lassign $entry sta_inst before
  if {[output_slew $sta_inst] > $limit_ps} {
    incr left
  }
}
say "$left of them still drive a pin over $limit_ps ps"
write_db $database
say "wrote $database"

# Write the views that a flow without a final report streams from
if {[info exists ::env(SLEW_DEF)]} {
  write_def $::env(SLEW_DEF)
  say "wrote $::env(SLEW_DEF)"
}
if {[info exists ::env(SLEW_VERILOG)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(SLEW_VERILOG)
  say "wrote $::env(SLEW_VERILOG)"
}
