# Top hook after global placement: port registers beside their pins
#
# The descriptor capture registers belong in the west strip and the verdict
# output registers in the east strip (doc/plan.rst, Floorplan). Timing-driven
# global placement pulled 1,397 of the 2,560 capture registers up to 450 um
# east, towards the lanes, so the last wire into each of them ran over 100 um
# with 596 ps of slew, and the top missed setup by 150 ps at the slow corner
# after its clock tree. Each verdict register is moved here to the height
# of its own pin, in one of four columns along the east edge, and the west
# registers to a block at the west end of the spine (below); detailed
# placement makes them legal. Scan stitching, which follows, then sees the
# final locations.
#
# Timing-driven global placement has by then put buffers on the nets, along
# the path to the register's old place: a first run that moved only the
# registers kept chains of up to twelve buffers running east and back, and
# missed setup by 614 ps. So each buffer between a register and its pin is
# taken out, and a gate between them (the reset gating of desc_ready and
# vrd_valid) moves beside the pin with the register.

namespace eval ::port_registers {
  # Register name pattern and the port that it serves, with the expected count
  variable groups {
    {desc_capture_data  desc_data  west 2560}
    {desc_capture_valid desc_valid west 8}
    {desc_ready_return  desc_ready west 8}
    {vrd_data           vrd_data   east 192}
    {vrd_valid_return   vrd_valid  east 8}
  }
  # Column pitch and the number of columns along the edge (um)
  variable column_pitch 1.512
  variable columns 4
  variable gap_reach 30.0
}

# The only driver of a net, or NULL
proc ::port_registers::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::port_registers::is_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

# Loads of a net: input pins and ports
proc ::port_registers::load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# Buffers that feed a pin, each driving nothing else, nearest first
proc ::port_registers::buffers_before {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [load_count $net] == 1} {
    set drv [driver $net]
    if {$drv eq "NULL" || ![is_buffer [$drv getInst]]} break
    lappend chain [$drv getInst]
    set net [[[$drv getInst] findITerm A] getNet]
  }
  return $chain
}

# Take a buffer out: its loads move to its input net
proc ::port_registers::unbuffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  foreach bterm [$out getBTerms] {
    $bterm disconnect
    $bterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc ::port_registers::place_all {} {
  variable groups
  variable column_pitch
  variable columns
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x1 [ord::dbu_to_microns [$core xMin]]
  set core_x2 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMin]]
  set core_y2 [ord::dbu_to_microns [$core yMax]]

  # Index the registers by name: NAME[BIT] followed by the flop suffix, with
  # the brackets escaped as the database keeps them
  array set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {^([a-z_]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> base bit]} {
      set found($base,$bit) $inst
    }
  }

  # West registers stand in a block at the west end of the spine
  # Every descriptor wire enters the spine at its west end (doc/plan.rst,
  # Floorplan), and above a lane the top has no horizontal layer. With the
  # registers at their pins' height, the placement repair strung the wires
  # to the relay registers beside the lanes straight across the lanes, and
  # legalizing its 17,022 buffers into the spine took over half an hour
  # (run of commit 53b07cd with the gaps' rows cut). In a block at the
  # spine's west end, each register's wire from its pin runs down or up the
  # west strip and its wire to the lane runs along the spine; the longer
  # pin wire also adds to the inputs' hold margin. The block is filled
  # north to south in the pins' order, so that lane 0's registers are at
  # its north edge.
  set west_edge 1e9
  set spine_y1 -1e9
  set spine_y2 1e9
  set core_mid [expr {($core_y1 + $core_y2) / 2}]
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "sav_lane"} continue
    set box [$lane getBBox]
    set west_edge [expr {min($west_edge, [ord::dbu_to_microns [$box xMin]])}]
    if {[ord::dbu_to_microns [$box yMax]] < $core_mid} {
      set spine_y1 [expr {max($spine_y1, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set spine_y2 [expr {min($spine_y2, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
  set west_list {}
  foreach group $groups {
    lassign $group base port side expected
    if {$side ne "west"} continue
    foreach key [array names found "$base,*"] {
      set bit [lindex [split $key ,] 1]
      set bterm [$block findBTerm "$port\[$bit\]"]
      if {$bterm eq "NULL"} continue
      set box [$bterm getBBox]
      lappend west_list [list $found($key) [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set west_list [lsort -real -decreasing -index 1 $west_list]
  set block_x1 [expr {$core_x1 + 0.3}]
  set block_x2 [expr {$west_edge - 2.0}]
  set block_y1 [expr {$spine_y1 + 2.0}]
  set block_y2 [expr {$spine_y2 - 2.0}]
  set per_row [expr {int(($block_x2 - $block_x1) / 2.3)}]
  set grid_rows [expr {([llength $west_list] + $per_row - 1) / $per_row}]
  set row_pitch [expr {($block_y2 - $block_y1 - 0.27) / max(1, $grid_rows - 1)}]
  set column_step [expr {($block_x2 - $block_x1 - 1.5) / max(1, $per_row - 1)}]
  array set west_xy {}
  set k 0
  foreach item $west_list {
    set inst [lindex $item 0]
    set west_xy([$inst getName]) [list \
      [expr {$block_x1 + ($k % $per_row) * $column_step}] \
      [expr {$block_y2 - 0.27 - ($k / $per_row) * $row_pitch}]]
    incr k
  }
  utl::info FLW 964 [format "port registers: %d west registers in a block of %d by %d from (%.1f, %.1f) to (%.1f, %.1f)" \
    $k $per_row $grid_rows $block_x1 $block_y1 $block_x2 $block_y2]

  set moved 0
  set removed 0
  foreach group $groups {
    lassign $group base port side expected
    set count 0
    foreach key [array names found "$base,*"] {
      set bit [lindex [split $key ,] 1]
      set bterm [$block findBTerm "$port\[$bit\]"]
      if {$bterm eq "NULL"} {
        utl::error FLW 961 "port registers: no port $port\[$bit\] for [$found($key) getName]"
      }
      set box [$bterm getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set inst $found($key)
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
      set column [expr {$bit % $columns}]
      set port_y $y
      if {$side eq "west"} {
        lassign $west_xy([$inst getName]) x y
      } else {
        set x [expr {$core_x2 - 0.216 - $width - $column * $column_pitch}]
        set y [expr {min(max($y - $height / 2, $core_y1), $core_y2 - $height)}]
      }
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      # Buffers and a gate between the register and its pin
      if {[$bterm getIoType] eq "INPUT"} {
        set chain [buffers_before [$inst findITerm D]]
      } else {
        set chain {}
        set net [$bterm getNet]
        # Buffers before the port
        while {[load_count $net] == 1} {
          set drv [driver $net]
          if {$drv eq "NULL" || ![is_buffer [$drv getInst]]} break
          lappend chain [$drv getInst]
          set net [[[$drv getInst] findITerm A] getNet]
        }
        # The gate that drives the port moves beside it, and the buffers
        # between it and the register go. The port net may have other
        # loads: desc_ready also enables the capture of desc_valid, beside
        # the same pin. (In the run of commit 53b07cd the gate of
        # desc_ready[6] stayed 150 um east, which gave -43.8 ps.)
        set drv [driver $net]
        if {$drv ne "NULL" && [$drv getInst] ne $inst && ![[[$drv getInst] getMaster] isSequential]} {
          set gate [$drv getInst]
          if {$side eq "west"} {
            set gate_x [expr {$core_x1 + 0.3}]
          } else {
            set gate_x [expr {$x - 1.0}]
          }
          $gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu [expr {min(max($port_y, $core_y1), $core_y2 - 0.27)}]]
          $gate setPlacementStatus PLACED
          foreach gate_in [$gate getITerms] {
            if {[$gate_in isInputSignal] && [$gate_in getNet] ne "NULL"} {
              set before [buffers_before $gate_in]
              if {[llength $before]} {
                set source [driver [[[lindex $before end] findITerm A] getNet]]
                if {$source ne "NULL" && [$source getInst] eq $inst} {
                  lappend chain {*}$before
                }
              }
            }
          }
        }
      }
      foreach buffer $chain {
        unbuffer $buffer
        incr removed
      }
      incr count
    }
    if {$count != $expected} {
      utl::error FLW 962 "port registers: found $count $base registers, expected $expected"
    }
    incr moved $count
  }
  utl::info FLW 963 "port registers: $moved registers moved beside their pins, $removed buffers taken out between them"
}

# Relay registers beside their lane's pins
#
# Each station relays a lane's signals through one register stage, so that
# the long wire from the capture block or the register core ends at the
# relay register and the relay register's wire to the lane is short. In the
# top's fifth run (commit d495efd) global placement left the relay register
# of lane 0's desc_data[302] far from the lane, with a wire of about 1 ns
# through 14 buffers to the pin (-289.9 ps at the slow corner after the
# tree). Every register that alone drives a lane input, or alone loads a
# lane output, through buffers, inverters or one gate, is moved here into a
# band in the spine along the lane's pin edge, in its pins' order; the
# buffers between them are taken out and the inverters and gates move with
# the register. The stations' registers are kept in synthesis, so every
# lane has its own copy of the register bus, the aging bucket and its reset.
# Loads of a net other than scan inputs and scan_out ports, which the
# chains join to the registers' outputs after this hook has run once
proc ::port_registers::functional_loads {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} { incr loads }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match SI [[$iterm getMTerm] getName]] && ![string match {scan_in*} [[$iterm getMTerm] getName]]} { incr loads }
  }
  return $loads
}

proc ::port_registers::is_inverter {inst} {
  expr {[string match INV* [[$inst getMaster] getName]]}
}

# From a lane input pin back to the register that alone drives it
# Returns {register {buffers} {gates}} or {}
proc ::port_registers::relay_driver {iterm} {
  set buffers {}
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL" || [functional_loads $net] != 1} { return {} }
    set drv [driver $net]
    if {$drv eq "NULL"} { return {} }
    set inst [$drv getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $buffers $gates]
    } elseif {[is_buffer $inst]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $inst]} {
      lappend gates $inst
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# From a register's data input back to the register that drives it
# Returns {{buffers} {inverters}}, empty when the chain ends on other logic
proc ::port_registers::relay_input {iterm} {
  set buffers {}
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL" || [functional_loads $net] != 1} { return [list {} {}] }
    set drv [driver $net]
    if {$drv eq "NULL"} { return [list {} {}] }
    set inst [$drv getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $buffers $gates]
    } elseif {[is_buffer $inst]} {
      lappend buffers $inst
    } elseif {[is_inverter $inst]} {
      lappend gates $inst
    } else {
      return [list {} {}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list {} {}]
}

# From a lane output pin forward to the register that alone loads it
proc ::port_registers::relay_load {iterm} {
  set buffers {}
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL" || [load_count $net] != 1 || [llength [$net getBTerms]]} { return {} }
    set load NULL
    foreach it [$net getITerms] {
      if {![$it isOutputSignal]} { set load $it }
    }
    if {$load eq "NULL"} { return {} }
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$load getMTerm] getName] ne "D"} { return {} }
      return [list $inst $buffers $gates]
    }
    set out NULL
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal]} { set out $it }
    }
    if {$out eq "NULL"} { return {} }
    if {[is_buffer $inst]} {
      lappend buffers $inst
    } elseif {[llength $gates] == 0} {
      lappend gates $inst
    } else {
      return {}
    }
    set net [$out getNet]
  }
  return {}
}

# The gap beside a lane that is wider than a plain channel, as {x_low x_high}
proc ::port_registers::wide_gap {lane_inst} {
  set box [$lane_inst getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $lane_inst || ![[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    if {[$other yMin] != [$box yMin]} continue
    foreach {low high} [list [$box xMax] [$other xMin] [$other xMax] [$box xMin]] {
      set width [ord::dbu_to_microns [expr {$high - $low}]]
      if {$width > 12.0 && $width < 60.0} {
        return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
      }
    }
  }
  return {}
}

# Place a lane's relays whose pins lie within gap_reach of a wide gap in that
# gap, in rows that start at the spine, nearest pin first. The gap between
# lane columns 0 and 1 is 44 um wide for the monitor keep-out. Lane 0's and
# lane 4's verdict pins and lane 1's and lane 5's descriptor pins lie at the
# ends next to it, so their relays stand in the gap and leave the spine to
# the routes. Returns the items that stay in the band.
proc ::port_registers::place_in_gap {lane items gap north lx1 lx2 ly1 ly2} {
  variable gap_reach
  lassign $gap gx1 gx2
  set east [expr {$gx1 >= $lx2 - 0.01}]
  set edge [expr {$east ? $lx2 : $lx1}]
  set near {}
  set rest {}
  foreach item $items {
    set distance [expr {abs([lindex $item 3] - $edge)}]
    if {$distance <= $gap_reach} {
      lappend near [linsert $item end $distance]
    } else {
      lappend rest $item
    }
  }
  set near [lsort -real -index end $near]
  set row_height 0.27
  set column_step 1.4
  # Each of the two lanes takes its own half of the gap
  set columns [expr {int(($gx2 - $gx1 - 2.0) / 2.0 / $column_step)}]
  set k 0
  foreach item $near {
    lassign $item reg buffers gates
    set column [expr {$k % $columns}]
    set row [expr {$k / $columns}]
    # Fill each row from the lane's side of the gap
    set x [expr {$east ? $gx1 + 1.0 + $column * $column_step : $gx2 - 1.0 - ($column + 1) * $column_step}]
    if {$north} {
      set y [expr {$ly2 - 1.08 - $row_height - $row * 2 * $row_height}]
    } else {
      set y [expr {$ly1 + 1.08 + $row * 2 * $row_height}]
    }
    $reg setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $reg setPlacementStatus PLACED
    foreach gate $gates {
      $gate setLocation [ord::microns_to_dbu [expr {$x + 0.5}]] [ord::microns_to_dbu [expr {$y + $row_height}]]
      $gate setPlacementStatus PLACED
    }
    foreach buffer $buffers {
      unbuffer $buffer
    }
    set upstream [relay_input [$reg findITerm D]]
    foreach gate [lindex $upstream 1] {
      $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - $row_height}]]
      $gate setPlacementStatus PLACED
    }
    foreach buffer [lindex $upstream 0] {
      unbuffer $buffer
    }
    incr k
  }
  utl::info FLW 964 [format "port registers: lane %d: %d relay registers in the gap at x %.1f to %.1f" $lane $k $gx1 $gx2]
  return $rest
}

proc ::port_registers::place_relays {} {
  set block [ord::get_db_block]
  set band_gap 2.2
  set row_height 0.27
  set total_moved 0
  set total_removed 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set lane_inst [$block findInst "g_lane\\\[$lane\\\].u_lane"]
    if {$lane_inst eq "NULL"} {
      utl::error FLW 965 "port registers: no lane $lane"
    }
    set box [$lane_inst getBBox]
    set lx1 [ord::dbu_to_microns [$box xMin]]
    set lx2 [ord::dbu_to_microns [$box xMax]]
    set ly1 [ord::dbu_to_microns [$box yMin]]
    set ly2 [ord::dbu_to_microns [$box yMax]]
    set items {}
    set desc_count 0
    set seen {}
    foreach iterm [$lane_inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        set found [relay_load $iterm]
      } else {
        set found [relay_driver $iterm]
      }
      if {![llength $found]} continue
      set reg [lindex $found 0]
      if {![string match "g_lane*u_station*" [$reg getName]]} continue
      if {[dict exists $seen [$reg getName]]} continue
      dict set seen [$reg getName] 1
      if {[string match "desc_data*" [$mterm getName]]} { incr desc_count }
      lassign [$iterm getAvgXY] ok px py
      lappend items [list $reg [lindex $found 1] [lindex $found 2] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
    }
    if {$desc_count != 320} {
      utl::error FLW 966 "port registers: lane $lane has $desc_count relay registers on desc_data, expected 320"
    }
    # The band lies on the side of the lane's pins
    set pin_y [lindex $items 0 4]
    set north [expr {abs($pin_y - $ly2) < abs($pin_y - $ly1)}]
    set items [lsort -real -index 3 $items]

    # Move the relays of the pins nearest a wide gap into the gap
    set gap [wide_gap $lane_inst]
    if {[llength $gap]} {
      set items [place_in_gap $lane $items $gap $north $lx1 $lx2 $ly1 $ly2]
    }
    set width 0.0
    foreach item $items {
      set width [expr {$width + [ord::dbu_to_microns [[[lindex $item 0] getMaster] getWidth]] + 0.6}]
    }
    set rows [expr {int(ceil(1.5 * $width / ($lx2 - $lx1)))}]
    set columns [expr {([llength $items] + $rows - 1) / $rows}]
    set step [expr {($lx2 - $lx1 - 2.0) / max(1, $columns - 1)}]
    set k 0
    foreach item $items {
      lassign $item reg buffers gates
      set x [expr {$lx1 + ($k / $rows) * $step}]
      set row [expr {$k % $rows}]
      if {$north} {
        set y [expr {$ly2 + $band_gap + $row * 2 * $row_height}]
      } else {
        set y [expr {$ly1 - $band_gap - $row_height - $row * 2 * $row_height}]
      }
      $reg setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $reg setPlacementStatus PLACED
      set gx $x
      foreach gate $gates {
        set gx [expr {$gx + 0.5}]
        $gate setLocation [ord::microns_to_dbu $gx] [ord::microns_to_dbu [expr {$y + ($north ? $row_height : -$row_height)}]]
        $gate setPlacementStatus PLACED
      }
      foreach buffer $buffers {
        unbuffer $buffer
        incr total_removed
      }

      # Clear the relay's input net back to the register that feeds it
      # Buffers left there by global placement stood where the relay had
      # been, and in the top's eighth run they took the wire from the
      # capture block down to the south strip and back (-263 ps).
      set upstream [relay_input [$reg findITerm D]]
      set gx $x
      foreach gate [lindex $upstream 1] {
        set gx [expr {$gx - 0.6}]
        $gate setLocation [ord::microns_to_dbu [expr {max($gx, $lx1)}]] [ord::microns_to_dbu $y]
        $gate setPlacementStatus PLACED
      }
      foreach buffer [lindex $upstream 0] {
        unbuffer $buffer
        incr total_removed
      }
      incr k
    }
    incr total_moved $k
    utl::info FLW 967 [format "port registers: lane %d: %d relay registers (%d on desc_data) in %d rows %s the lane, x %.1f to %.1f" \
      $lane $k $desc_count $rows [expr {$north ? "north of" : "south of"}] $lx1 $lx2]
  }
  utl::info FLW 968 "port registers: $total_moved relay registers beside the lanes, $total_removed buffers taken out"
}

# A session that sets ::relay_debug loads the procedures alone
if {![info exists ::relay_debug]} { ::port_registers::place_all }
if {![info exists ::relay_debug]} { ::port_registers::place_relays }
