# Cells of the top's clock trees by flavour, and the power of the top at TT by
# group (the Clock group holds the trees' cells), on the final top layout. Run from the project's root with LEVEL=vpu_top,
# BUILD_DIR, SDC_FILE, LANE_VIEWS and LIB_CORNER=TT.

source flow/libraries.tcl
read_db $build/final/$level.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final/$level.spef

# tree cells as the flow names them, and the clock muxes
set tree {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf_|clock_macro|port_clock|ready_clock|lane_clock|clone_[0-9]+_port_clock)} $name] || [string match *_clock_mux.u_mux $name]} {
        lappend tree $name
        regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
        dict incr counts $flavour
    }
}
puts "tree cells [llength $tree]: [join [lmap {k v} $counts {list $k $v}] {, }]"
report_power -digits 6
