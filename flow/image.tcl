# Pictures of the placed layout: cells and macros, and the estimated congestion

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(LANE_LEF)]} {
    read_lef $::env(LANE_LEF)
}
read_def $build/6_detail_place.def

# The pictures need the viewer, which runs without a window here.
proc save_views {} {
    set build $::env(BUILD_DIR)
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    set resolution [expr {$height / 1200.0}]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $build/reports/6_detail_place.png

    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution $resolution $build/reports/6_congestion.png
}
gui::show save_views false
