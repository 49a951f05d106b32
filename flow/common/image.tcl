# ============================================================================
# image.tcl  Layout picture of a stage database
# ============================================================================

set stage      $::env(STAGE)
set out_dir    $::env(BUILD)/$::env(LEVEL)
set image_file $out_dir/reports/$stage.png

read_db $out_dir/$stage.odb

# Cells, macros, pins and the M5 and M6 straps; rails and wires left out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The picture is taken before the window is laid out, so the area is given
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
              [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1200 $image_file

if {![file exists $image_file]} {
    puts "No picture was written to $image_file"
    exit 1
}
puts "Wrote $image_file"
exit
