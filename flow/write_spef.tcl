# parasitics of a routed level at one corner, as sign-off reads them, for flat timing and the hand-off
read_db $::env(DATABASE)
source [file join [file dirname [info script]] corner_parasitics.tcl]
write_corner_spef $::env(SPEF)
