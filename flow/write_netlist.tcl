read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# copy without the named ports; the nets that drove them stay as internal nets
if {[info exists ::env(TRIMMED_NETLIST)]} {
  set block [ord::get_db_block]
  foreach term [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$term getName]]} {
        odb::dbBTerm_destroy $term
        break
      }
    }
  }
  write_verilog $::env(TRIMMED_NETLIST)
}
