# Hand-off abstract

set level $::env(HANDOFF_LEVEL)
set output $::env(HANDOFF_OUTPUT)

# Load the routed layout
puts "handoff_lef: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "handoff_lef: $::env(HANDOFF_ODB) holds [$block getName], not $level"
}

# Write the outline with every used layer blocked
write_abstract_lef -bloat_occupied_layers $output.tmp

# Open M6 over the lane, as the top was built
# The lane routes its signals on M2 to M5, and on M6 it has only its supply
# straps, which stay in the abstract as pins. The M6 obstruction is taken
# out only when no signal net has a shape on that layer.
if {$level eq "sav_lane"} {
  set def $output.check.def
  write_def $def
  set stream [open $def]
  set in_nets 0
  set signal_shapes 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets} { incr signal_shapes [regexp -all {\mM6\M} $line] }
  }
  close $stream
  file delete $def
  if {$signal_shapes} {
    error "handoff_lef: $signal_shapes signal shapes on M6, so the lane cannot leave M6 open"
  }

  set stream [open $output.tmp]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set in_obs 0
  set removed 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+M6\s*;} $line]} {
      while {[regexp {^\s*RECT\s} [lindex $lines [expr {$i + 1}]]]} {
        incr i
        incr removed
      }
      continue
    }
    lappend kept $line
  }
  if {!$removed} {
    error "handoff_lef: no M6 obstruction in the abstract"
  }
  set stream [open $output.tmp w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  puts "handoff_lef: opened M6 ($removed rectangle(s) removed)"
}

file rename -force $output.tmp $output
puts "handoff_lef: wrote $output"
