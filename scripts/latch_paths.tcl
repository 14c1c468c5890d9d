# Time borrowed at the lockup latch behind the TAP's falling-edge tdo register,
# and the path out of it, on the final top layout, in one mode at one corner.
# The sign-off reports a path into a transparent latch that borrows as zero
# slack; this gives the time borrowed and the slack of the path that pays it
# back. Run from the project's root with LEVEL=vpu_top, BUILD_DIR, SDC_FILE,
# LANE_VIEWS, LIB_CORNER (SS, TT or FF), SIGNOFF_MODE and LATCH (the instance).

source flow/libraries.tcl
read_db $build/final/$level.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final/$level.spef

set latch $::env(LATCH)
set mode $::env(SIGNOFF_MODE)
if {[get_cells -quiet $latch] eq ""} {
    error "no instance $latch"
}
if {![string match DHL* [get_property [get_cells $latch] ref_name]] && ![string match DLL* [get_property [get_cells $latch] ref_name]]} {
    error "$latch is no latch"
}
puts "mode $mode corner $corner latch $latch ([get_property [get_cells $latch] ref_name])"
puts "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
report_checks -path_delay max -to [get_pins $latch/D] -format full_clock_expanded -digits 1
report_checks -path_delay max -from [get_cells $latch] -format full_clock_expanded -digits 1
report_checks -path_delay min -from [get_cells $latch] -digits 1
# the next worst setup ends of the mode, past the latch
report_checks -path_delay max -group_path_count 3 -format end -digits 1
