# Lane outline and top regions

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster sav_lane]
if {$lane_master eq "NULL"} {
  error "sav_lane is not loaded: run make lane-abstract first"
}
set lane_width [expr {[$lane_master getWidth] / double($micron)}]
set lane_height [expr {[$lane_master getHeight] / double($micron)}]
source $::env(TOP_DIR)/regions.tcl
