# Slack reserved for the refusal

# Find the project root
# The mode constraints source their shared file by a path from the root.
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting REFUSAL_NETLIST build/signoff_keep/sav_lane/final.v]
set spef [setting REFUSAL_SPEF build/signoff_keep/sav_lane/SS.spef]
set sdc [setting REFUSAL_SDC constraints/sav_lane_func.sdc]
set target [setting REFUSAL_TARGET 40.0]
set least_endpoints [setting REFUSAL_MIN_ENDPOINTS 30]
set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set unread 0

# Read the slow corner and the lane
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_{R,L}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $library_dir/fakeram_256x64.lib
puts "refusal_slack: reading $netlist"
read_verilog $netlist
link_design sav_lane

# Give the timer the extracted wires
# The port budgets count from the mean clock arrival, so the parasitics come
# before the constraints, and again after them.
if {$spef ne "none"} {
  puts "refusal_slack: reading $spef"
  read_spef $spef
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
if {$spef ne "none"} {
  read_spef $spef
}

# Collect the endpoints whose cone the refusal term extends
set groups {
  "interface-ID clock-gate enables" {u_pending.g_entry\[*\].g_way\[*\].u_iid_gate.u_gate/ENA}
  "interface-ID way registers"      {u_pending.g_entry\[*\].g_way\[*\].way_iid\[*\]/D}
  "entry valid"                     {u_pending.entry_valid\[*\]/D}
  "entry changed"                   {u_pending.entry_changed\[*\]/D}
  "stage-4 event kind"              {s4_event_kind\[*\]/D}
}
set pins_by_group [dict create]
foreach {name pattern} $groups {
  dict set pins_by_group $name {}
}
foreach cell [get_cells *] {
  set cell_name [string map {\\ {}} [get_full_name $cell]]
  regsub {\$_[A-Z0-9_]+_$} $cell_name {} cell_name
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set pin_name "$cell_name/[get_property $pin lib_pin_name]"
    foreach {name pattern} $groups {
      if {[string match $pattern $pin_name]} {
        dict lappend pins_by_group $name $pin
        break
      }
    }
  }
}

# Report each group's worst setup slack against the target
set worst ""
set endpoints 0
dict for {name pins} $pins_by_group {
  if {[llength $pins] == 0} {
    puts "refusal_slack: FAIL $name, no endpoint found"
    incr unread
    continue
  }
  set group_worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      puts "refusal_slack: FAIL $name, no setup slack at [get_full_name $pin]"
      incr unread
      continue
    }
    if {$group_worst eq "" || $slack < $group_worst} {
      set group_worst $slack
      set group_pin [get_full_name $pin]
    }
  }
  incr endpoints [llength $pins]
  if {$group_worst ne ""} {
    puts [format "refusal_slack: %-32s %4d endpoints, worst %7.1f ps at %s" $name [llength $pins] $group_worst $group_pin]
    if {$worst eq "" || $group_worst < $worst} {
      set worst $group_worst
    }
  }
}

# Judge the lane
if {$endpoints < $least_endpoints} {
  puts "refusal_slack: FAIL only $endpoints endpoints found, against at least $least_endpoints"
  incr unread
}
if {$unread > 0 || $worst eq ""} {
  puts "refusal_slack: FAIL, $unread endpoints or groups could not be read"
  exit 1
}
if {$worst < $target} {
  puts [format "refusal_slack: FAIL worst %.1f ps against %.1f ps reserved for the refusal" $worst $target]
  exit 1
}
puts [format "refusal_slack: PASS worst %.1f ps against %.1f ps reserved for the refusal" $worst $target]
