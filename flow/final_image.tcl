# Picture of the final layout, drawn from its DEF

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(LANE_LEF)]} {
    read_lef $::env(LANE_LEF)
}
read_def $build/final/$level.def

# The viewer runs without a window here. Fillers and the supply grid are left
# out, so that cells, macros and signal wires stand out.
proc save_view {} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    gui::fit
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution [expr {$height / 1000.0}] $::build/final/$::level.png
}
gui::show save_view false
