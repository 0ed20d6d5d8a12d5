# the clock trunk, then the spare clusters around it
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] spares.tcl]
