# Die and core area from the lane outline

set lef [open [lindex $argv 0]]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [read $lef] -> lane_width lane_height
close $lef
source [file join [file dirname [info script]] regions.tcl]

# Print the area that make asks for
if {[lindex $argv 1] eq "die"} {
  puts [format "0 0 %.3f %.3f" $die_width $die_height]
} else {
  puts [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}
