# power of one level from a simulated activity, with the inputs of sign-off's power run

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Only the ports' drivers and loads are read before the power is computed. With a clock defined, the timer
# would run every pin of the clock network at the clock's rate, the gated clocks too, which stand still
# when the block is idle.
read_sdc $::env(PORTS_SDC)

# activity
set level $::env(LEVEL)
if {[info exists ::env(VCD)]} {
  if {![file readable $::env(VCD)]} { error "$level: no VCD at $::env(VCD)" }

  # The VCD reader wants a clock, which is deleted again before the power is computed.
  set clock_port [get_ports $::env(CLOCK_PORT)]
  create_clock -name vcd -period $::env(CLOCK_PERIOD) $clock_port
  read_vcd -scope $::env(SCOPE) $::env(VCD)
  delete_clock [get_clocks vcd]
  set source $::env(VCD)
} else {
  # sign-off's activity files keep their table in a namespace of their own
  namespace eval ::so {}
  source $::env(ACTIVITY)
  set source $::env(ACTIVITY)
}

# annotation of every signal pin of a cell with Liberty
set pins 0
set unannotated {}
set unknown {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unknown [get_property $inst ref_name]
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {vcd user}} { lappend unannotated [get_full_name $pin] }
  }
}
if {[llength $unknown]} { error "$level: no Liberty for [lsort -unique $unknown], so their power is unknown" }
set file [open $::env(REPORT)/unannotated.txt w]
puts $file [join $unannotated \n]
close $file
set annotated [expr {$pins ? 100.0 * ($pins - [llength $unannotated]) / $pins : 0.0}]
set least $::env(MIN_ANNOTATED)
if {$annotated < $least} {
  error [format "%s: only %.2f%% of %d pins annotated from %s, at least %s%% needed; see %s" $level $annotated \
    $pins $source $least $::env(REPORT)/unannotated.txt]
}

# the clock of a VCD must have run at the period asked for
if {[info exists ::env(VCD)]} {
  set density [lindex [get_property $clock_port activity] 0]
  set period [expr {$density > 0 ? 2e9 / $density : 0.0}]
  puts [format "clock %s: %.4f ns in the VCD" $::env(CLOCK_PORT) $period]
  if {abs($period - $::env(CLOCK_PERIOD)) > 0.001 * $::env(CLOCK_PERIOD)} {
    error [format "%s: %s runs at %.4f ns in %s, not at %s ns" $level $::env(CLOCK_PORT) $period $::env(VCD) \
      $::env(CLOCK_PERIOD)]
  }
}

# power of each instance
set scene [sta::cmd_scene]
set powers [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set powers [string map {\\ {}} [get_full_name $inst]] \
    [list [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]]
}

# groups, from the mode's constraints once the power is known
# A macro outranks the clock network, and the clock network outranks the registers.
read_sdc $::env(MODE_SDC)
set groups [dict create]
foreach inst [all_registers -cells] {
  dict set groups [string map {\\ {}} [get_full_name $inst]] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set groups [string map {\\ {}} [get_full_name [$pin instance]]] clock
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set groups [string map {\\ {}} [$inst getName]] macro }
}

# table and sums
set sums [dict create]
foreach part {internal switching leakage total sequential clock combinational macro} { dict set sums $part 0.0 }
set table [open $::env(REPORT)/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
dict for {name row} $powers {
  lassign $row cell internal switching leakage total
  set group combinational
  if {[dict exists $groups $name]} { set group [dict get $groups $name] }
  puts $table [join [list $name $cell $group $internal $switching $leakage $total] \t]
  foreach part [list internal switching leakage total $group] value [list $internal $switching $leakage $total $total] {
    dict set sums $part [expr {[dict get $sums $part] + $value}]
  }
}
close $table

set summary [open $::env(REPORT)/power.txt w]
puts $summary "level $level"
puts $summary "activity $source"
puts $summary "pins $pins"
puts $summary [format "annotated_pct %.2f" $annotated]
dict for {part watts} $sums { puts $summary [format "%s_mw %.6f" $part [expr {$watts * 1e3}]] }
close $summary
puts [format "power %s: %.4f mW, %.2f%% of %d pins annotated" $level [expr {[dict get $sums total] * 1e3}] \
  $annotated $pins]
