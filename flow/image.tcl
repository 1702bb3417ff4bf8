set stage $::env(IMAGE_STAGE)
read_db $::env(FLOW_DIR)/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The supply straps would hide the cells, so they are left out.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# save_image fails without an explicit area when run offscreen.
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(FLOW_DIR)/$stage.png
exit
