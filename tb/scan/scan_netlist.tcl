# Scan chain trace and netlist

# A broken chain exits with 1, and anything that stops the trace with 2
proc fail {message} {
  puts "scan_netlist: FAIL, $message"
  exit 1
}

proc stop {message} {
  puts "scan_netlist: cannot trace, $message"
  exit 2
}

# Read the database
foreach name {SCAN_ODB SCAN_VERILOG SCAN_CHAINS SCAN_ELEMENTS} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
if {![file exists $::env(SCAN_ODB)]} { stop "$::env(SCAN_ODB) not found" }
puts "scan_netlist: reading $::env(SCAN_ODB)"
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set top_name [$block getName]

# Read the partition chains, for a level that holds lanes
set lane_chains {}
if {[info exists ::env(SCAN_LANE_CHAINS)] && $::env(SCAN_LANE_CHAINS) ne ""} {
  set handle [open $::env(SCAN_LANE_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\d+) (\d+) ([01])$} $line -> chain length parity]} {
      stop "unparsed line in $::env(SCAN_LANE_CHAINS): $line"
    }
    dict set lane_chains $chain [list $length $parity]
  }
  close $handle
  puts "scan_netlist: [dict size $lane_chains] partition chains from $::env(SCAN_LANE_CHAINS)"
}

# Scan loads of a net, followed through buffers, inverters and latches.
# Each is {kind instance_or_port index inverted}.
proc scan_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} { lappend loads [list flop $inst SI $inverted] }
    } elseif {$master eq "sav_lane"} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend loads [list lane $inst $index $inverted]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master] || ([regexp {^(DLL|DHL)} $master] && $pin eq "D")} {
      # A lockup latch passes the bit within the cycle, so it adds no length
      set flip [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend loads [list port $bterm $index $inverted]
    }
  }
  return $loads
}

proc describe {load} {
  lassign $load kind object index
  if {$kind eq "port"} { return "port [$object getName]" }
  return "[$object getName] ($kind $index)"
}

# Trace every chain from its scan_in port
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} { stop "$top_name has no scan_in port" }

set chains_file [open $::env(SCAN_CHAINS) w]
set elements_file [open $::env(SCAN_ELEMENTS) w]
set traced_flops 0
set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { fail "scan_in\[$chain\] is not connected" }
  set after "scan_in\[$chain\]"
  set length 0
  set flops 0
  set lanes 0
  set parity 0
  set position 0
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} { fail "chain $chain is open after $after" }
    if {[llength $loads] > 1} {
      fail "chain $chain forks after $after into [join [lmap load [lrange $loads 0 3] {describe $load}] {, }]"
    }
    set load [lindex $loads 0]
    lassign $load kind object index inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      if {$index != $chain} { fail "chain $chain ends on scan_out\[$index\]" }
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name,$index]} { fail "chain $chain returns to [describe $load]" }
    dict set visited $name,$index 1
    if {$kind eq "flop"} {
      incr length
      incr flops
      set parity [expr {$parity ^ 1}]
      set next [[$object findITerm QN] getNet]
    } else {
      if {![dict exists $lane_chains $index]} {
        stop "chain $chain passes $name, and no partition chain $index was given"
      }
      lassign [dict get $lane_chains $index] lane_length lane_parity
      incr length $lane_length
      incr lanes
      set parity [expr {$parity ^ $lane_parity}]
      set next [[$object findITerm "scan_out\[$index\]"] getNet]
    }
    puts $elements_file "$chain $position $kind $index $name"
    incr position
    if {$next eq "NULL"} { fail "chain $chain stops at the open output of [describe $load]" }
    set net $next
    set after [describe $load]
  }
  puts $chains_file "$chain $length $parity"
  puts "scan_netlist: chain $chain, $flops flops and $lanes partition chains, length $length, parity $parity"
  incr traced_flops $flops
}
close $chains_file
close $elements_file

# Check that every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != $traced_flops} {
  fail "[expr {$scan_flops - $traced_flops}] of $scan_flops scan flops are on no chain"
}
puts "scan_netlist: $chain_count chains hold all $scan_flops scan flops of $top_name"

# Write the netlist without cells that have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_VERILOG)
puts "scan_netlist: wrote $::env(SCAN_VERILOG)"
