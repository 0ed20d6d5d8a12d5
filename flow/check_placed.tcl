# placed database held to a legal placement and a connected grid, for CI

read_db $::env(DATABASE)

set failed 0

# cells and macros legal
if {[catch {check_placement -verbose} message]} {
  puts "check_placed: placement: $message"
  set failed 1
}

# every supply net in one piece and fed
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_placed: grid $net: $message"
    set failed 1
  }
}

# no supply pin left off its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      set failed 1
    }
  }
}

if {$failed} {
  exit 1
}
puts "check_placed: placement legal, grid connected"
