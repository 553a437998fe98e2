set cluster_scripts [file dirname [info script]]
source [file join $cluster_scripts trunk_parasitics.tcl]
source [file join $cluster_scripts .. .. tools trunk_layers.tcl]
