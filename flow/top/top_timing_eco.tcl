# Top timing ECO: cell swaps within their footprint on the routed top
#
# The flow's last repair times the top on global-route estimates. Top run
# 11 read +3.6 ps of setup there, and sign-off, on the routed top's
# extracted parasitics, -27.4 ps (the event merge's grant into its output
# register), an output miss of -24.0 ps (evt_valid) and -2.7 ps of hold at
# FF (desc_data[2535]). This stage times the routed top as sign-off does
# (the extraction rules, each corner's libraries, the functional mode's
# constraints) and swaps cells for their footprint twins: RVT for LVT on
# setup paths under the margin, and LVT back to RVT on hold paths under
# theirs where setup keeps its margin. A twin has the same size and pin
# shapes, so no cell moves and no wire changes; the ORFS final report and
# GDS steps then run on the result (make top-timing).

set platform $::env(PLATFORM_DIR)
set input $::env(TOP_ECO_INPUT)
set output $::env(TOP_ECO_OUTPUT)
set setup_margin [expr {[info exists ::env(TOP_ECO_SETUP_MARGIN)] ? $::env(TOP_ECO_SETUP_MARGIN) : 10.0}]
set hold_margin [expr {[info exists ::env(TOP_ECO_HOLD_MARGIN)] ? $::env(TOP_ECO_HOLD_MARGIN) : 5.0}]

proc say {message} {
  puts "top_timing_eco: $message"
}

# Libraries of the three sign-off corners, the lane's views among them
source $platform/liberty_suppressions.tcl
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

read_db $input/6_1_fill.odb
set block [ord::get_db_block]

# Extract the routed top as sign-off does. The technology LEF gives the cuts
# no resistance, so they take the platform's via values (setRC.tcl, in ohms).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
file mkdir $output
# Extraction orders each net's wiring again and drops the router's patches
# from it, and a database written after it streamed 8 wires short of itself
# (top run 13). So the extraction runs in a session of its own, which writes
# only the SPEF file, and the swaps in a second one that reads it.
if {![info exists ::env(TOP_ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output/top_timing_eco.spef
  say "extracted the routed top into $output/top_timing_eco.spef"
  exit
}
if {[file normalize $::env(TOP_ECO_SPEF)] ne [file normalize $output/top_timing_eco.spef]} {
  file copy -force $::env(TOP_ECO_SPEF) $output/top_timing_eco.spef
}
say "took the parasitics of $::env(TOP_ECO_SPEF)"
proc read_parasitics {} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::output/top_timing_eco.spef
  }
}

# The functional mode's constraints count the port budgets from the mean
# clock arrival, so the parasitics are read before them and again after
read_parasitics
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
# The flow's margins for timing across the hierarchy (constraints/sav_top_margins.sdc)
if {[info exists ::env(TOP_MARGIN_SDC)] && $::env(TOP_MARGIN_SDC) ne ""} {
  source $::env(TOP_MARGIN_SDC)
  say "timed with the margins of $::env(TOP_MARGIN_SDC)"
}
set_propagated_clock [all_clocks]
read_parasitics

proc endpoint_slacks {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

# The worst slack over the path groups (core_clk, reg_clk and the reset's
# path delay), or "" where no path is timed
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

proc worst_slack {delay corner} {
  return [least_slack [find_timing_paths -path_delay $delay -corner $corner]]
}

proc path_slack {delay corner pin} {
  return [least_slack [find_timing_paths -path_delay $delay -corner $corner -to $pin]]
}

proc report_top {title} {
  set setup [endpoint_slacks max slow]
  set line "$title: setup SS [format %.1f [worst_slack max slow]] ps ([llength $setup] endpoints)"
  foreach {corner tag} {fast FF typical TT slow SS} {
    append line ", hold $tag [format %.1f [worst_slack min $corner]] ps ([llength [endpoint_slacks min $corner]])"
  }
  say $line
}

report_top "routed top, extracted"
source $::env(FOOTPRINT_TWINS)

# Record every cell's master, to count the swaps
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Cells of a path's data part, from the endpoint back to the launching
# register, which is left out with the clock tree
proc data_cells {path} {
  set start [get_property $path startpoint]
  set cells {}
  foreach pin [[$path path] pins] {
    if {![$pin is_top_level_port] && [$start is_top_level_port] == 0 && [$pin instance] eq [$start instance]} {
      break
    }
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      lappend cells [$pin instance]
    }
  }
  return $cells
}

# Setup: an RVT cell whose only twin is its LVT flavour takes it; where
# drive strengths share the footprint too, each twin is timed and the one
# that gives the endpoint the most slack is kept. Hold keeps its margin.
proc swap_setup_paths {margin} {
  set changed_all 0
  for {set round 0} {$round < 8} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
      lappend paths [list [get_property $path endpoint] [data_cells $path]]
    }
    set visited [dict create]
    set changed 0
    foreach path $paths {
      lassign $path endpoint cells
      foreach sta_inst $cells {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[dict exists $visited $inst]} continue
        dict set visited $inst 1
        set original [[$inst getMaster] getName]
        set candidates [::footprint_twins $original]
        if {![llength $candidates]} continue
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
        if {$best ne [[$inst getMaster] getName]} {
          replace_cell $sta_inst $best
        }
        # Keep a swap only where the cell's own hold paths keep their margin
        if {$best ne $original} {
          set hold_ok 1
          foreach out [get_pins -of_objects $sta_inst -filter "direction==output"] {
            set hold [least_slack [find_timing_paths -path_delay min -corner fast -through $out]]
            if {$hold ne "" && $hold < $::hold_margin} {
              set hold_ok 0
            }
          }
          if {!$hold_ok} {
            replace_cell $sta_inst $original
            set best $original
          }
        }
        if {$best ne $original} {
          incr changed
        }
      }
    }
    say "setup round $round: [llength $paths] endpoints under $margin ps, $changed cells swapped"
    incr changed_all $changed
    if {$changed == 0} break
  }
  return $changed_all
}

# Hold: on each path under the margin at FF, LVT cells take their RVT
# flavour, from the endpoint back, while the path's endpoint keeps its setup
# margin at SS; a swap that does not help hold is undone.
proc swap_hold_paths {margin setup_margin} {
  # Read the paths before any swap, which clears the timer's path ends
  set paths {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend paths [list [get_property $path endpoint] [lreverse [data_cells $path]] [get_property $path slack]]
  }
  set changed 0
  foreach path $paths {
    lassign $path endpoint cells before
    foreach sta_inst $cells {
      set hold [path_slack min fast $endpoint]
      if {$hold >= $margin} break
      set inst [sta::sta_to_db_inst $sta_inst]
      set original [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $original]} continue
      set slower [regsub {_L$} $original _R]
      if {[lsearch -exact [::footprint_twins $original] $slower] < 0} continue
      replace_cell $sta_inst $slower
      set setup [path_slack max slow $endpoint]
      if {[path_slack min fast $endpoint] <= $hold || ($setup ne "" && $setup < $setup_margin)} {
        replace_cell $sta_inst $original
        continue
      }
      incr changed
    }
    say [format "hold at %s: %.1f ps before, %s ps after" [get_full_name $endpoint] $before \
      [path_slack min fast $endpoint]]
  }
  return $changed
}

set setup_swaps [swap_setup_paths $setup_margin]
set hold_swaps [swap_hold_paths $hold_margin $setup_margin]

set swapped 0
set to_lvt 0
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  incr swapped
  if {[string match *_L $after] && [string match *_R $before]} {
    incr to_lvt
  }
}
say "$swapped cells swapped within their footprint ($setup_swaps for setup, $hold_swaps for hold), $to_lvt of them from RVT to LVT"
report_top "after the swaps, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# No cell may have moved, and the wiring is untouched
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    error "top_timing_eco: [$inst getName] is new"
  }
}
write_db $output/6_1_fill.odb
say "wrote $output/6_1_fill.odb"

# No clock buffer may stand out of its supplies' reach (flow/top/clock_rails.tcl)
if {[info exists ::env(TOP_CLOCK_RAILS)]} {
  set ::clock_rails_mode check
  source $::env(TOP_CLOCK_RAILS)
}

# Register clock-pin slew at TT on this extraction (flow/top/clock_slew.tcl):
# on the timing stage, before the repair stage splits the slow leaf nets;
# on the repair stage's setup twins, after its route
if {[info exists ::env(TOP_CLOCK_SLEW)]} {
  source $::env(TOP_CLOCK_SLEW)
  set clock_slew [::clock_slew::read typical $::clock_slew::limit]
  say [format "register clock pins at TT: worst %.1f ps at %s; %d of %d over %.0f ps" [dict get $clock_slew worst] \
    [dict get $clock_slew pin] [dict get $clock_slew over] [dict get $clock_slew pins] $::clock_slew::limit]
  dict for {net slew} [dict get $clock_slew nets] {
    say [format "clock net %s: %.1f ps at TT" [$net getName] $slew]
  }
  if {[dict get $clock_slew over]} {
    utl::warn FLW 990 [format "%d register clock pins over %.0f ps of slew at TT" [dict get $clock_slew over] \
      $::clock_slew::limit]
  }
}
