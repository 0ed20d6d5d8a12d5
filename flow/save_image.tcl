foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1600.0}] $::env(IMAGE)
