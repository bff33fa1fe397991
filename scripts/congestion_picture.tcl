# =============================================================================
# congestion_picture.tcl
# Global-routing congestion heat map of a database
# =============================================================================
# Usage: openroad -gui -exit scripts/congestion_picture.tcl with PICTURE_DB and
# PICTURE_OUT set, under QT_QPA_PLATFORM=offscreen where there is no display

read_db $::env(PICTURE_DB)

# The heat map needs the router's usage, which the database does not keep
global_route -congestion_iterations 50

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1000.0}] $::env(PICTURE_OUT)
