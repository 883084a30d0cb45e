# Layout picture

read_db $::env(FLOW_RESULTS)/3_3_place_gp.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::fit
gui::save_image $::env(FLOW_REPORTS)/place.png
