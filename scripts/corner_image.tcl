# ============================================================================
# corner_image.tcl  Picture of a small area of a level's routed database
# ============================================================================

# Draws the wires, supply shapes and cells of one area of a stage's
# database, with the named nets highlighted, into a PNG. Run in the GUI,
# drawn off screen:
#   LEVEL=hoorn_tag_narrow BUILD=build STAGE=drc AREA="98.8 75.5 101.3 80.0" \
#   NETS="net7231 net2961" IMAGE=doc/images/NAME.png QT_QPA_PLATFORM=offscreen \
#   openroad -gui -no_splash scripts/corner_image.tcl

source flow/common/openroad.tcl

read_physical_libraries
read_db $out_dir/$::env(STAGE).odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
# The top straps on M8 and M9 would cover the area
foreach layer {V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

set colour 0
foreach name $::env(NETS) {
    select -name $name -type Net -highlight $colour
    incr colour
}
save_image -area $::env(AREA) -width 1200 $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
    puts "No picture was written to $::env(IMAGE)"
    exit 1
}
exit
