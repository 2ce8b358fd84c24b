# Top hook before the clock tree

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and above, where M5 has 19.
set_wire_rc -clock -layer M5

# Buffer each output port that logic drives, and keep that buffer
# In top run 9 desc_ready[1], [2] and [4] met their AND gates with no
# buffer between (sign-off's port_buffers item): the repairs had taken the
# port buffers out. A buffer beside the pin, marked dont_touch, stays.
set kept_port_buffers 0
set kept_buffers {}
foreach port [get_ports -filter "direction == output" *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set db_net [$bterm getNet]
  if {$db_net eq "NULL"} continue
  set drivers {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} continue
  set driver [[lindex $drivers 0] getInst]
  set master [[$driver getMaster] getName]
  # Buffers, inverters (behind the QN of a port register) and registers stay as they are
  if {[regexp {^(BUF|INV|HB)} $master] || [string match *DFF* $master] || [string match SDF* $master]} continue
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Step 2 um inwards from the die edge that the pin sits on
  set step [ord::microns_to_dbu 2.0]
  if {$x <= [$die xMin] + $step} { set x [expr {$x + $step}] }
  if {$x >= [$die xMax] - $step} { set x [expr {$x - $step}] }
  if {$y <= [$die yMin] + $step} { set y [expr {$y + $step}] }
  if {$y >= [$die yMax] - $step} { set y [expr {$y - $step}] }
  # The port moves to a net of its own behind the buffer; the driver's
  # other loads stay on its net. The net must not take the buffer's name,
  # since Verilog gives instances and nets one namespace.
  set block [ord::get_db_block]
  set name port_out_$kept_port_buffers
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend kept_buffers $buffer
  incr kept_port_buffers
}
# Supplies first: global_connect skips a dont_touch instance
global_connect
foreach buffer $kept_buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 959 "top ports: $kept_port_buffers output ports driven by logic got a kept buffer"

# Build the core clock's distribution, and leave the leaf trees under its
# taps to the tree builder
source $::env(TOP_DIR)/clock_distribution.tcl
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $::clock_tap_nets reg_clk]}"
