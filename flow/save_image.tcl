foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# supply nets are left out, so that the signal wiring shows
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1600.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
