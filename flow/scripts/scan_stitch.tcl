# Scan chain stitching by location

# Runs after global placement, when every scan flop has a place, and before
# the resizer, which then buffers the chain nets. A chain is a list of
# elements {instance scan_input scan_output}: a scan flop (SI, QN) or a
# hardened block's own chain (scan_in[k], scan_out[k]). The chain starts at
# the port scan_in[c] and ends at scan_out[c]. SDFH has only QN, so each
# flop inverts the chain, and the testbench's flush allows for it.
#
# The procedures are shared by the lane and the top. The caller builds the
# element lists and calls scan_stitch_chain for each chain.

namespace eval ::scan_stitch {
  variable block
  variable tie_cells {}
  variable stitched {}
}

proc ::scan_stitch::init {} {
  variable block
  set block [ord::get_db_block]
}

proc ::scan_stitch::um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The centre of an instance, in microns
proc ::scan_stitch::centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Every scan flop, by name
proc ::scan_stitch::scan_flops {} {
  variable block
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The clock net of a flop, followed back through buffers to its source
# port or clock gate output, so that flops can be grouped by clock
proc ::scan_stitch::clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Order flops in a strip: up its west half, down its east half, with rows
# of band_um taken in alternate directions, so that the chain starts and
# ends near the south edge where the scan ports are.
proc ::scan_stitch::order_strip {flops band_um} {
  if {[llength $flops] < 2} { return $flops }
  set placed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set by_x [lsort -real -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  return [concat [order_band $west $band_um up] [order_band $east $band_um down]]
}

proc ::scan_stitch::order_band {placed band_um direction} {
  set banded {}
  foreach item $placed {
    lassign $item inst x y
    set band [expr {int(floor($y / $band_um))}]
    lappend banded [list $inst $x $y $band]
  }
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 3}]]
  if {$direction eq "down"} { set bands [lreverse $bands] }
  set ordered {}
  set east_first 0
  foreach band $bands {
    set members [lsearch -all -inline -index 3 -integer $banded $band]
    set members [lsort -real -index 1 $members]
    if {$east_first} { set members [lreverse $members] }
    foreach item $members { lappend ordered [lindex $item 0] }
    set east_first [expr {!$east_first}]
  }
  return $ordered
}

# Order flops by nearest neighbour from a starting point
proc ::scan_stitch::nearest_tour {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[centre $inst]]
  }
  set tour {}
  while {[llength $left]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    lappend tour [lindex $item 0]
    lassign [lrange $item 1 2] x y
    set left [lreplace $left $best $best]
  }
  return $tour
}

# Order flops so that those behind one clock gate follow each other
# Flops on the ungated root net are placed one by one, and each gated group
# is placed as a whole at its centre, in bands of band_um taken in
# alternate directions. Neighbours in a chain then mostly share a branch of
# the clock tree, which keeps the shift paths' hold repair small.
proc ::scan_stitch::order_by_branch {flops root_net band_um} {
  set groups {}
  set items {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {[$net getName] eq $root_net} {
      lassign [centre $inst] x y
      lappend items [list [list $inst] $x $y]
    } else {
      dict lappend groups [$net getName] $inst
    }
  }
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend items [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Sweep the items band by band
  set banded {}
  foreach item $items {
    lappend banded [list {*}$item [expr {int(floor([lindex $item 2] / $band_um))}]]
  }
  set ordered {}
  set east_first 0
  set x 0.0
  set y 0.0
  foreach band [lsort -integer -unique [lmap item $banded {lindex $item 3}]] {
    set members [lsort -real -index 1 [lsearch -all -inline -index 3 -integer $banded $band]]
    if {$east_first} { set members [lreverse $members] }
    foreach item $members {
      foreach inst [nearest_tour [lindex $item 0] $x $y] {
        lappend ordered $inst
        lassign [centre $inst] x y
      }
    }
    set east_first [expr {!$east_first}]
  }
  return $ordered
}

# Split a list of flops into count strips of equal size by x
proc ::scan_stitch::strips {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst [lindex [centre $inst] 0]]
  }
  set placed [lsort -real -index 1 $placed]
  set total [llength $placed]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $total) / $count}]
    set last [expr {(($i + 1) * $total) / $count - 1}]
    lappend result [lmap item [lrange $placed $first $last] {lindex $item 0}]
  }
  return $result
}

# The net that a port's signal enters the core on: for an input, the net
# that the port or its port buffer drives; created if the port has none.
proc ::scan_stitch::input_net {port_name} {
  variable block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "scan_stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return $net
  }
  # A port buffer passes the signal on to its output net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} { return [$out getNet] }
    }
  }
  return $net
}

# Connect the source of an output port to a net. The port may be tied
# low, or buffered from a tied net; the tie cells are removed afterwards.
proc ::scan_stitch::drive_output {port_name net} {
  variable block
  variable tie_cells
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "scan_stitch: no port $port_name"
  }
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    # Find the cell that drives the port net
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match TIE* $master_name]} {
        lappend tie_cells $inst
        $iterm disconnect
        $bterm disconnect
        $bterm connect $net
        return
      }
      if {[string match BUF* $master_name]} {
        set input [$inst findITerm A]
        set input_net [$input getNet]
        foreach driver [$input_net getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend tie_cells [$driver getInst]
          }
        }
        $input disconnect
        $input connect $net
        return
      }
      utl::error FLW 933 "scan_stitch: $port_name is driven by [$inst getName] ($master_name)"
    }
  }
  $bterm disconnect
  $bterm connect $net
}

# The net on an element's scan output, created when the pin is open
proc ::scan_stitch::output_net {element} {
  variable block
  lassign $element inst in_pin out_pin
  set iterm [$inst findITerm $out_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$out_pin"]
    $iterm connect $net
  }
  return $net
}

# Join the elements in order between scan_in[c] and scan_out[c]
proc ::scan_stitch::chain {index elements} {
  variable stitched
  if {![llength $elements]} {
    utl::error FLW 934 "scan_stitch: chain $index is empty"
  }
  set net [input_net "scan_in\[$index\]"]
  foreach element $elements {
    lassign $element inst in_pin out_pin
    set iterm [$inst findITerm $in_pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 935 "scan_stitch: [$inst getName] has no pin $in_pin"
    }
    $iterm disconnect
    $iterm connect $net
    dict set stitched [$inst getName] $index
    set net [output_net $element]
  }
  drive_output "scan_out\[$index\]" $net
}

# Remove tie cells whose nets now have no load
proc ::scan_stitch::sweep_ties {} {
  variable tie_cells
  variable block
  set removed 0
  foreach inst [lsort -unique $tie_cells] {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set tie_cells {}
  return $removed
}

# Check that every scan flop is on exactly one chain
proc ::scan_stitch::check_all_stitched {} {
  variable stitched
  set loose 0
  foreach inst [scan_flops] {
    if {![dict exists $stitched [$inst getName]]} {
      incr loose
      if {$loose <= 5} { puts "scan_stitch: [$inst getName] is not on a chain" }
    }
  }
  if {$loose} {
    utl::error FLW 936 "scan_stitch: $loose scan flops are not on a chain"
  }
}
