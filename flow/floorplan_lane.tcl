# Lane floorplan: outline, register banks, pins and taps

source flow/libraries.tcl
source flow/outline.tcl
source flow/pins.tcl

foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build/synth/$level.v
link_design $level
read_constraints

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $lane_width $lane_height] -core_area [list 0 0 $lane_width $lane_height]
source $platform/openRoad/make_tracks.tcl

# register banks
# The crossbar reaches every bank, so the banks follow their index: banks 0 to 3
# form the west pair and 4 to 7 the east pair, two columns of two each. The
# columns of a pair stand back to back with their pins facing outward, so that
# the arbiter and crossbar sit between the pairs and the slices outside them.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend banks [list [$inst getName] $inst]
    }
}
if {[llength $banks] != 8} {
    error "expected 8 register banks, found [llength $banks]"
}
set banks [lsort -dictionary -index 0 $banks]
# The pins of every bank lie on M5 and M4 tracks: the columns of a pair stand
# 32 nm apart so that both pin edges fall on M5 tracks, and the bottoms sit on
# a multiple of 2.16 um, common to the rows and the M4 tracks.
set column_bottom [expr {2.16 * floor(($lane_height - 2 * $bank_height) / 2 / 2.16)}]
set column_gap 0.032
set pair_width [expr {2 * $bank_width + $column_gap}]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {pair center} [list 0 [expr {$lane_width / 4}] 1 [expr {3 * $lane_width / 4}]] {
    set pair_left [on_m5_track [expr {$center - $pair_width / 2}]]
    foreach column {0 1} {
        set x [expr {$pair_left + $column * ($bank_width + $column_gap)}]
        set orientation [lindex {R0 MY} $column]
        foreach tier {0 1} {
            set inst [lindex $banks [expr {4 * $pair + 2 * $column + $tier}] 1]
            set y [expr {$column_bottom + $tier * $bank_height}]
            $inst setOrient $orientation
            $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $inst setPlacementStatus FIRM
        }
    }
}

# pins
# Micro-operations, imports and exports come from the top's north band; scan,
# test and BIST pins from the south edge.
set north [port_bits {uop_valid uop uop_ready uop_retire lane_busy lane_id rst_n clk imp_valid imp_ready imp_pending imp_raw imp_reg imp_word imp_data exp_ready exp_valid exp_spill exp_entry exp_data exp_bytes spl_valid spl_ready spl_group spl_half patience scl_valid scl_data fflags_set fma_issued}]
set south [port_bits {scan_in scan_out scan_en test_mode bist_start bist_bank bist_busy bist_done bist_fail}]
# A port that the lists above lack goes to the end of the north row, and the
# floorplan check reports it until it is given its place.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $north && [$bterm getName] ni $south} {
        puts "port [$bterm getName] has no edge in the floorplan: placed at the east end of the north edge"
        lappend north [$bterm getName]
    }
}
place_pin_row $north north 2.0 [expr {$lane_width - 2.0}]
place_pin_row $south south 20.0 [expr {$lane_width - 20.0}]

# rows and taps
# Rows keep 1.35 um from the banks, which leaves room for the buffers that
# the banks' pins need.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage 1_floorplan
save_stage 1_floorplan
