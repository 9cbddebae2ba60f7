read_db $::env(PICTURE_ODB)

# Cells, macros and pins without the supply mesh, which would cover everything.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [ord::get_die_area] -width 1600 $::env(PICTURE_PNG)
exit
