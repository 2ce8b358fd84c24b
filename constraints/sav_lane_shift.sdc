# Lane partition, scan shift mode

set ::sav_mode shift
source [file join [file dirname [info script]] sav_lane.sdc]
