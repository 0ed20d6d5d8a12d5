# sinks to their clock taps, then the scan chains, which take the taps as branches; the flops that
# return the chains to their ports join the west column's tap once they exist
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]
