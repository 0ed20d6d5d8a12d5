foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# shift mode, with the tree's own latency once it is built
set built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]
if {$built} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$built} { set_propagated_clock [all_clocks] }

if {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_sdf -divider . $::env(SDF)

# Hardened blocks are annotated from their own files, and the checks of their abstract views would stand
# on top of their cells' own, so those checks are taken out. The rest stays, or the wires into the
# blocks lose their delays. The SRAMs are blocks as well but keep their checks, because their models
# otherwise hold every input to a built-in 1 ns.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![get_property [get_lib_cells */[$master getName]] is_memory]} {
    dict set blocks [$master getName] 1
  }
}
set file [open $::env(SDF)]
set lines [split [read $file] \n]
close $file
set kept {}
set cell {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [string trim $line] eq "(CELL"} { set depth 1; set cell [list $line]; continue }
  if {$depth > 0} {
    lappend cell $line
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    if {$depth == 0} {
      if {[regexp {CELLTYPE "([^"]+)"} [lindex $cell 1] -> type] && [dict exists $blocks $type]} {
        set checks [lsearch -regexp $cell {^\s*\(TIMINGCHECK}]
        if {$checks >= 0} {
          set level 0
          for {set end $checks} {$end < [llength $cell]} {incr end} {
            set line [lindex $cell $end]
            incr level [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
            if {$level == 0} break
          }
          set cell [lreplace $cell $checks $end]
        }
      }
      lappend kept {*}$cell
    }
    continue
  }
  lappend kept $line
}
set file [open $::env(SDF) w]
puts -nonewline $file [join $kept \n]
close $file
