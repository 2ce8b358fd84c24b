# Scan flop replacement

# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both give QN = !D with
# scan_en low, so no inverter is needed. SE joins scan_en. SI is tied to
# the flop's own D net until the chains are stitched by location after
# placement, which keeps the netlist equivalent to the RTL whatever
# scan_en does and adds no long net or new hold path meanwhile.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 921 "scan_replace: the design has no scan_en port"
}
set scan_net [$scan_port getNet]

set replaced 0
set refused {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    # No scan flop has an asynchronous reset, so the reset synchronizers
    # stay off the chains.
    if {[string match DFFASRHQN* $master_name]} {
      lappend kept [$inst getName]
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }

  # Rebuild the flop on its twin
  set twin_name SDFHx${drive}_ASAP7_75t_${vt}
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "scan_replace: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$scan_flop eq "NULL"} {
    utl::error FLW 923 "scan_replace: could not create $name as $twin_name"
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }

  # Connect the scan pins
  [$scan_flop findITerm SE] connect $scan_net
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr replaced
}

if {[llength $refused]} {
  utl::error FLW 924 "scan_replace: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
if {$replaced == 0} {
  utl::error FLW 925 "scan_replace: no flop was replaced"
}
utl::info FLW 926 "scan_replace: $replaced flops replaced by SDFH, SE on [$scan_net getName], [llength $kept] reset synchronizer flops left off the chains"
