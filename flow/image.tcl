read_db $::env(FLOW_DIR)/place.odb

# The supply straps would hide the cells, so only the M7 pins are kept.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(FLOW_DIR)/place.png
exit
