# The kit's corner ratio for a macro with a typical view only
#
# Sourced by scripts/sram_derate.tcl and scripts/flat_timing.tcl. The ratio
# is that of the kit's own flop's clock-to-output, from TT to the corner,
# over every entry of its rise and fall tables.

set kit_reference_cell DFFHQNx1_ASAP7_75t_R

# Read the clock-to-output tables of one flop from a kit Liberty file
# Returns every entry of the cell_rise and cell_fall tables of its CLK to QN
# arc, in file order.
proc clock_to_output {file cell} {
  if {[string match *.gz $file]} {
    set channel [open "|gzip -dc $file"]
  } else {
    set channel [open $file]
  }
  set text [read $channel]
  close $channel
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set body [string range $text $start $end]
  set pin [string first "pin (QN)" $body]
  if {$pin < 0} {
    return {}
  }
  set body [string range $body $pin end]
  set values {}
  foreach table {cell_rise cell_fall} {
    set at [string first "$table (" $body]
    if {$at < 0} {
      return {}
    }
    if {![regexp -start $at {values \(([^)]*)\)} $body -> numbers]} {
      return {}
    }
    foreach number [regexp -all -inline {[-0-9.eE+]+} [string map {\\ { } \" { } , { }} $numbers]] {
      lappend values $number
    }
  }
  return $values
}

# The ratio's range from TT to a corner (SS, TT or FF)
# Returns {ok low high entries} or {error message}.
proc kit_ratio {library_dir corner} {
  global kit_reference_cell
  set typical_file [lindex [glob -nocomplain $library_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*] 0]
  set corner_file [lindex [glob -nocomplain $library_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib*] 0]
  if {$typical_file eq "" || $corner_file eq ""} {
    return [list error "the kit's TT or $corner sequential Liberty is missing"]
  }
  set typical [clock_to_output $typical_file $kit_reference_cell]
  set scaled [clock_to_output $corner_file $kit_reference_cell]
  if {[llength $typical] == 0 || [llength $typical] != [llength $scaled]} {
    return [list error "$kit_reference_cell clock-to-output tables unread ([llength $typical] and [llength $scaled] entries)"]
  }
  set low ""
  set high ""
  foreach a $typical b $scaled {
    if {$a <= 0} {
      return [list error "$kit_reference_cell has a table entry of $a at TT"]
    }
    set ratio [expr {$b / $a}]
    if {$low eq "" || $ratio < $low} { set low $ratio }
    if {$high eq "" || $ratio > $high} { set high $ratio }
  }
  return [list ok $low $high [llength $typical]]
}
