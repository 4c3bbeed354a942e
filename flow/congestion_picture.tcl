# CONGESTION PICTURE
# The global router's congestion map over the cells, written while its results are still in the session.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {$height / 1000}] $::env(REPORTS_DIR)/5_1_grt_congestion.png
