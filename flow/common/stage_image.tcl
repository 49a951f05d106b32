# ============================================================================
# stage_image.tcl  Clock, congestion and routing pictures of a stage
# ============================================================================

source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/$level/clock.tcl

set stage      $::env(STAGE)
set view       $::env(VIEW)
set image_file $report_dir/${stage}_$view.png

read_physical_libraries
read_db $out_dir/$stage.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

switch $view {
    clock {
        # Tree buffers and clock gates over the flops and macros
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        select -name "clkbuf*" -type Inst -highlight 0
        select -name "clock_insertion*" -type Inst -highlight 4
        select -name "*u_icg*" -type Inst -highlight 1
    }
    congestion {
        # The routing estimate lives in the session only, so it is run again
        route_globally
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
    route {
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Shape Types/*" visible true
    }
}

set die [[ord::get_db_block] getDieArea]
set area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
save_image -area $area -width 1200 $image_file

if {![file exists $image_file]} {
    puts "No picture was written to $image_file"
    exit 1
}
puts "Wrote $image_file"
exit
