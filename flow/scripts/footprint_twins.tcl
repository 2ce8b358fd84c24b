# Footprint twins of the ASAP7 cells
#
# Two masters are twins when they share function, size and every signal pin
# shape, so a swap changes neither the placement nor the wiring: on ASAP7
# these are the LVT and RVT flavours of a cell, and a few drive strengths of
# one width. SLVT, the fractional drive strengths, the HB delay cells and the
# flow's *xp* cells stay out. The lane's timing ECO
# (flow/scripts/lane_timing_eco.tcl) carries the same rule in its own text,
# because its content keys the frozen lane's stage.

proc ::footprint_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set ::footprints [dict create]
set ::footprint_of [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match HB* $name]
        || [string match *xp* $name] || [string match *x1p* $name]
        || ![regexp {^(.*?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_[LR]$} $name -> function]} {
      continue
    }
    set key [list $function [$master getWidth] [$master getHeight] [::footprint_pin_shapes $master]]
    dict lappend ::footprints $key $name
    dict set ::footprint_of $name $key
  }
}

# The other masters that share a master's footprint
proc ::footprint_twins {master_name} {
  if {![dict exists $::footprint_of $master_name]} {
    return {}
  }
  return [lsearch -all -inline -not -exact [dict get $::footprints [dict get $::footprint_of $master_name]] $master_name]
}
