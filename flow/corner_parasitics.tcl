# Sign-off extracts once and reads the result at each corner with its capacitance unit scaled in the SPEF
# header. Its cuts take the kit's resistances, while the database holds the platform's estimate values (a
# tenth of the kit's), which extraction would otherwise take. These are set for the extraction only.
proc write_corner_spef {spef} {
  set tech [ord::get_db_tech]
  set estimates {}
  foreach {name ohms} $::env(CUT_RESISTANCE) {
    set layer [$tech findLayer $name]
    lappend estimates $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach {layer ohms} $estimates { $layer setResistance $ohms }

  write_spef $spef.nominal
  set in [open $spef.nominal]
  set text [read $in]
  close $in
  file delete $spef.nominal
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
    error "corner parasitics: no *C_UNIT 1 PF line in the SPEF header"
  }
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
}
