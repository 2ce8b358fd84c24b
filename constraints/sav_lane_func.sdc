# Lane partition, functional mode

set ::sav_mode func
source [file join [file dirname [info script]] sav_lane.sdc]
