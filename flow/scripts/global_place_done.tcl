set hooks [file dirname [info script]]
source $hooks/scan_stitch.tcl
source $hooks/place_checks.tcl
