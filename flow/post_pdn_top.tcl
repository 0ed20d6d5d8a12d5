# the top's supply taps, the clock trunk, then the spare clusters
source [file join [file dirname [info script]] supply_taps.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] spares.tcl]
