# Synthesis of one level: gatesyn tools/synth.tcl TOP SOURCES SDC OUT
lassign $argv top source_list sdc_file out_dir
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
file mkdir $out_dir
set_thread_count $threads

# libraries: slow corner, three flavours, macros last
set libs {}
foreach vt {R L SL} {
    set flavour [dict get {R RVT L LVT SL SLVT} $vt]
    dict for {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        lappend libs [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib*]
    }
}
set macros {fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
    lappend libs $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    lappend libs {*}$::env(SYNTH_EXTRA_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells that have no scan twin stay out, so that every flop can be swapped for a
# scan flop after the floorplan. The scan flops themselves come in at that swap,
# and clock gates only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}

# sources
proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set sources {}
set source_text ""
foreach line [split [file_text $source_list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
    append source_text [file_text $line]
}
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set boxes $::env(SYNTH_BLACKBOXES)
}
foreach macro $macros {
    if {[regexp "module\\s+$macro\\M" $source_text]} {
        lappend boxes $macro
    }
}
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}

# Registers pair by name with the RTL for the sign-off's checks, never hold their
# complement, and stay even where they are constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort $effort -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt

# flavour shares
set counts {LVT 0 RVT 0 SLVT 0 other 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
    } else {
        dict incr counts other
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set report [open $out_dir/flavours.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report

write_netlist $out_dir/$top.v
