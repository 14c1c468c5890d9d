# Kilim-VPU lane partition (ps, fF)

source [file join [file dirname [info script]] common.sdc]

# clk
# The lane has the core clock in func and bist, and the test clock through the
# top's mux in shift and capture.
if {$test_clocked} {
    set period 10000.0
} else {
    set period 900.9
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
if {$hold_test_pins} {
    # test_mode is 1 in shift and capture and 0 otherwise; in the lane it holds
    # the clock gates open.
    set_case_analysis $test_clocked [get_ports test_mode]
    # scan_en is 1 while shifting and 0 in every other mode.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# register banks
set_timing_derate -early -cell_delay -cell_check 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# port groups
set clock_port [get_ports clk]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports {scan_in[*]}]
set import_inputs [get_ports {imp_valid imp_raw imp_reg[*] imp_word[*] imp_data[*]}]
set control_inputs [get_ports {rst_n lane_id[*] uop_valid uop[*] exp_ready spl_valid spl_group[*] spl_half patience[*] bist_start bist_bank[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set top_outputs [get_ports {uop_ready uop_retire lane_busy imp_ready exp_valid exp_spill exp_entry[*] exp_data[*] exp_bytes[*] spl_ready scl_valid scl_data[*] fflags_set[*] fma_issued[*] bist_busy bist_done bist_fail}]

set_port_electrical [all_inputs] [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets from the top floorplan. Every lane port is driven or read by a top
# register in the north band, clocked together with the lane's own registers.
# In the first top placement a register's output appeared about 60 ps after the
# clock at SS, and buffered wire from the band to a lane pin took 0.85 ps per um
# (spl_valid: 425 um, 365 ps).
#   control: the sequencer, context engine and ring node sit in the band, up to
#     400 um from the pins of the farthest lane; 60 + 340 ps give 45% of the
#     period.
#   import: the load/store unit's last register lies above the lane, within
#     150 um of its pins; 60 + 130 ps and 80 ps of margin give 30%.
#   outputs: the farthest reader is the spill staging register over the store
#     pins, about 400 um east of lane 0; 340 ps of wire and 20 ps of setup give
#     40%.
#   scan: scan_in comes from the top's lockup latch, which opens on the falling
#     edge and drives about 150 um of wire, so it arrives at 65% of the period;
#     scan_out and the test pins run to and from the south pins below the lane,
#     at the top's 40% plus 5% for the wire.
# In shift and capture the same registers run at 10 ns, and every port other
# than the scan and test pins gets the top's 40%.
if {$test_clocked} {
    set control_share 0.40
    set import_share 0.40
    set output_share 0.40
} else {
    set control_share 0.45
    set import_share 0.30
    set output_share 0.40
}
set_input_delay {*}$outside -max [expr {$control_share * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max [expr {$import_share * $period}] $import_inputs
set_input_delay {*}$outside -min 0 $import_inputs
set_input_delay {*}$outside -max [expr {0.65 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max [expr {0.45 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# test pins in the layout flow
if {!$hold_test_pins} {
    # Outside sign-off scan_en and test_mode are left free, so that shift paths
    # get their hold repair at the core clock. They change only in the test
    # modes, at 10 ns, where sign-off times them, so their setup is not held to
    # the core clock.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
