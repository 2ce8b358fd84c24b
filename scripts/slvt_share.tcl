# SLVT share of cells

# Read the inputs
# SLVT_INPUT is an .odb or a Verilog netlist of one level.
set input $::env(SLVT_INPUT)
set limit 25.0
puts "slvt_share: $input"

# List the cell of every instance
set masters {}
if {[string match *.odb $input]} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend masters [$master getName]
  }
} else {
  set stream [open $input]
  set text [read $stream]
  close $stream
  foreach {line master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
    lappend masters $master
  }
}

# Count standard cells by threshold voltage
# Fill, tap and decap cells are left out because they switch nothing.
set total 0
set slvt 0
set unknown {}
foreach master $masters {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    lappend unknown $master
    continue
  }
  incr total
  if {$flavour eq "SL"} { incr slvt }
}

# Judge the share
if {[llength $unknown] > 0} {
  puts "slvt_share: FAIL, [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
if {$total == 0} {
  puts "slvt_share: FAIL, no standard cell was found in $input"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_share: %d SLVT of %d standard cells, %.2f%% (limit %.0f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
