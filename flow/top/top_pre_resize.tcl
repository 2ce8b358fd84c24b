# Top hook before the placement repair: port registers, lane outputs

# The port registers again. In the hook after global placement, the pass
# that takes out the buffers between a register and its pin found only 348
# of them, though on the written database the same pass finds 6,738 more;
# the cause was not found. Run on the database as this stage reads it, the
# pass is complete, and the registers stay where that hook put them.
source [file join $::env(TOP_DIR) port_registers.tcl]

# Runs before the stage estimates parasitics, since buffers inserted with
# estimated parasitics stop the flow (EST-0104).
set block [ord::get_db_block]
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lanes [$block findInst "g_lane\\\[$lane\\\].u_lane"]
}

# Buffer every lane output beside its pin
# The resizer does not buffer a net that a lane's timing view drives, so
# such a net to a far load kept a slew of several ns. With a buffer at the
# pin, the repair after placement can treat the rest of the net.
set lane_buffers 0
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [lindex $lanes $lane]
  set offset [expr {[$inst getOrient] eq "MX" ? 1.5 : -1.5}]
  foreach pin [get_pins "g_lane\\\[$lane\\\].u_lane/*" -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -location $location \
      -buffer_name lane_out_${lane}_$lane_buffers -net_name lane_out_${lane}_$lane_buffers
    incr lane_buffers
  }
}
utl::info FLW 956 "top lanes: $lane_buffers lane outputs buffered beside their pins"

# Buffer the scan ports beside their pins
# The stitched chains join the ports straight to flops and lanes across the
# die, and the resizer leaves a net on a port unbuffered.
set port_buffers 0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]]
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {$net eq ""} {
    utl::error FLW 958 "top scan: no net on [get_full_name $port]"
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -location $location \
    -buffer_name scan_port_$port_buffers -net_name scan_port_$port_buffers
  incr port_buffers
}
utl::info FLW 957 "top scan: $port_buffers scan ports buffered beside their pins"
