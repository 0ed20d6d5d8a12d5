# constraints of one mode as the routed level reads them, for the hand-off: the helper that counts port
# budgets from the mean clock arrival is resolved, and the result is plain SDC

# Sign-off picks the register nearest the mean arrival at each corner on its own. The hand-off has one file
# for both, so the level is read with its parasitics at the slow and the fast corner, and the helper takes
# the register nearest the mean at both.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(DATABASE)
foreach corner $corners { read_spef -corner $corner $::env(SPEF_[string toupper $corner]) }

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT).part

# With several corners the writer names the slow library in every set_driving_cell, which a session at the
# fast corner then can't find. The cell's name alone is found in either.
set in [open $::env(OUT).part]
set text [read $in]
close $in
file delete $::env(OUT).part
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set out [open $::env(OUT) w]
puts -nonewline $out $text
close $out
