# Lane hook before the clock tree

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and above, where M5 has 19.
set_wire_rc -clock -layer M5

# Drive each SRAM's clock pin from a buffer on its pin edge
# A macro's pins, the clock among them, lie on one edge. In lane run 4 the
# tree fed the meta SRAM's clock from a buffer 22 um away on the far side of
# the macro, so the wire went round it: 162 ps of slew and 72 ps of wire
# delay at FF in the sign-off run, and hold at the SRAM's write data missed
# by 13.1 ps. Each clock pin now gets a kept buffer beside it, outside the
# macro's halo, so that the tree ends at the pin edge. The buffer's input is
# the tree's sink for that macro.
set block [ord::get_db_block]
set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$clock_buffer_master eq "NULL"} {
  utl::error FLW 962 "lane clock: BUFx12f_ASAP7_75t_L not found"
}
set buffer_width [$clock_buffer_master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu 1.0]
set sram_clock_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    utl::error FLW 963 "lane clock: macro [$inst getName] has no clk pin"
  }
  set clock_net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 964 "lane clock: no location for [$inst getName]/clk"
  }
  set box [$inst getBBox]
  # The pin edge is the macro side nearer the pin
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - $buffer_width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  # Snap to a row that lies fully inside the core, just below the pin
  set core [$block getCoreArea]
  set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
  if {$y + $row_height > [$core yMax]} {
    set y [expr {$y - $row_height}]
  }
  set index [llength $sram_clock_buffers]
  set buffer [odb::dbInst_create $block $clock_buffer_master sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_net_$index]
  $buffer_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_clock_buffers $buffer
  utl::info FLW 965 [format "lane clock: %s/clk driven by %s at (%.3f, %.3f)" [$inst getName] \
    [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {[llength $sram_clock_buffers] != 7} {
  utl::error FLW 966 "lane clock: [llength $sram_clock_buffers] SRAM clock buffers, expected 7"
}
# The tree builder reconnects the buffers' inputs, so they are kept only
# after the tree is built (lane_post_cts.tcl)
global_connect
detailed_placement
