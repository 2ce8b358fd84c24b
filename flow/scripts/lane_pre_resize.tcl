# Lane hook before the placement repair: scan output port buffers
#
# The stitching joins each scan_out port to its chain's last QN net, which
# also feeds logic. The lane's first sign-off run found scan_out[0] to
# scan_out[2] reaching logic with no buffer at the port, so each port now
# gets a buffer of its own beside its pin. This runs before the stage
# estimates parasitics, since buffers inserted with estimated parasitics
# stop the flow (EST-0104).
set block [ord::get_db_block]
set buffers 0
foreach port [get_ports {scan_out[*]}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "lane scan: $name has no net"
  }
  # A net that has only a buffer's output on it, and the port, needs nothing
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match BUF* [$driver getName]]} {
    continue
  }
  # The port's own buffer, 1.5 um inside the south edge
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + [ord::microns_to_dbu 1.5]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_buffer_$buffers"]
  set port_net [odb::dbNet_create $block "scan_out_port_$buffers"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffers
}
# Join the new buffers to the supply nets
global_connect
if {$buffers == 0} {
  utl::warn FLW 942 "lane scan: every scan_out port already had its own buffer"
}
utl::info FLW 943 "lane scan: $buffers scan_out ports buffered beside their pins"
