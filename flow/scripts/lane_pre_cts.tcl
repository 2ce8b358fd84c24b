# Lane hook before the clock tree

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and above, where M5 has 19.
set_wire_rc -clock -layer M5

# Keep leaf clusters within 30 um
# In lane run 4 a leaf of entry 0's metadata clock reached registers 60 um
# from its buffer, and 7 clock pins saw 63.1 ps of slew at TT against 60 ps.
# Splitting clock wires at 40 um after the tree instead (lane run 5) put
# small buffers on the SRAMs' long branches and clocked the meta SRAM 219
# ps after the registers at SS.
set ::env(CTS_CLUSTER_SIZE) 20
set ::env(CTS_CLUSTER_DIAMETER) 30

# Buffer each scan input beside its pin
# Lane run 5's sign-off found scan_in[3] meeting a flop's scan input with no
# buffer between (port_buffers): the ports had buffers only where hold
# repair had put one.
set block [ord::get_db_block]
set scan_buffers {}
foreach port [get_ports {scan_in[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] scan_in_buffer_[llength $scan_buffers]]
  set port_net [odb::dbNet_create $block scan_in_port_[llength $scan_buffers]]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 1.5]}]
  $buffer setPlacementStatus PLACED
  lappend scan_buffers $buffer
}
if {[llength $scan_buffers] != 4} {
  utl::error FLW 944 "lane scan: [llength $scan_buffers] scan_in ports buffered, expected 4"
}
utl::info FLW 945 "lane scan: [llength $scan_buffers] scan_in ports buffered beside their pins"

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
