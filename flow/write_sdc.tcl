# constraints of one mode as the routed level reads them, for the hand-off: the helper that counts port
# budgets from the mean clock arrival is resolved, and the result is plain SDC
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
