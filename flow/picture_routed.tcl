read_db $::env(ROUTED_DB)
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::picture_resolution [expr {$die_width / 1000.0}]

# Signal and clock wires over the cells, without the supply grid. About 1,000 pixels across.
gui::show {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::picture_resolution $::env(PICTURE).png
} false
