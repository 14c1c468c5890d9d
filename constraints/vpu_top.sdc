# Kilim-VPU top level (ps, fF)

source [file join [file dirname [info script]] common.sdc]

# Inputs and outputs among the ports that match, clock pins left out
proc port_inputs {patterns} {
    get_ports -filter "direction == input && name != ring_clk" $patterns
}
proc port_outputs {patterns} {
    get_ports -filter "direction == output" $patterns
}

# clocks
# In shift and capture every register runs on scan_clk through the clock muxes,
# so the functional clocks are not created there.
if {$test_clocked} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 27 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
} else {
    create_clock -name clk -period 900.9 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    create_clock -name tck -period 20000 [get_ports tck]
    set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk tck}]
    set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk tck}]
}

# test pins
if {$hold_test_pins} {
    # test_mode is 1 in shift and capture and 0 otherwise; it selects the clock
    # muxes and the reset bypass.
    set_case_analysis $test_clocked [get_ports test_mode]
    # scan_en is 1 while shifting and 0 in every other mode.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    # The tester holds the reset pins inactive through shift and capture; the
    # bypass then drives the flops' resets from them, so they are constant.
    if {$test_clocked} {
        set_case_analysis 1 [get_ports {rst_n ring_rst_n trst_n}]
    }
} else {
    # The layout flow builds for the functional modes, where test_mode is 0; left
    # free, it would carry its input delay through the clock muxes into every
    # clock pin.
    set_case_analysis 0 [get_ports test_mode]
}

# staging buffers
# Their only timing view is typical. The early check derate scales the hold
# requirement, so it is above 1 for hold to carry the same 10% as setup.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

set_port_electrical [all_inputs] [all_outputs]

source /opt/signoff/sdc.tcl

if {$test_clocked} {
    # every port against the test clock
    set outside [at_mean_arrival scan_clk]
    set inputs [get_ports -filter "direction == input && name != scan_clk" *]
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # clk: operation, context and result channels
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 360 [port_inputs {op_* ctx_* res_*}]
    set_input_delay {*}$outside -min 0 [port_inputs {op_* ctx_* res_*}]
    set_output_delay {*}$outside -max 360 [port_outputs {op_* ctx_* res_*}]
    set_output_delay {*}$outside -min 0 [port_outputs {op_* ctx_* res_*}]

    # clk: L2 load and store channels
    set_input_delay {*}$outside -max 450 [port_inputs l2_*]
    set_input_delay {*}$outside -min 0 [port_inputs l2_*]
    set_output_delay {*}$outside -max 450 [port_outputs l2_*]
    set_output_delay {*}$outside -min 0 [port_outputs l2_*]

    # clk: scan and test pins, which feed and end core-clock registers outside the
    # test modes
    set_input_delay {*}$outside -max 360.4 [port_inputs {scan_* test_mode}]
    set_input_delay {*}$outside -min 0 [port_inputs {scan_* test_mode}]
    set_output_delay {*}$outside -max 360.4 [port_outputs scan_*]
    set_output_delay {*}$outside -min 0 [port_outputs scan_*]

    # ring_clk: configuration ring
    set outside [at_mean_arrival ring_clk]
    set_input_delay {*}$outside -max 4000 [port_inputs ring_*]
    set_input_delay {*}$outside -min 0 [port_inputs ring_*]
    set_output_delay {*}$outside -max 4000 [port_outputs ring_*]
    set_output_delay {*}$outside -min 0 [port_outputs ring_*]

    # tck: TAP
    set outside [at_mean_arrival tck]
    set_input_delay {*}$outside -max 8000 [get_ports {tms tdi trst_n}]
    set_input_delay {*}$outside -min 0 [get_ports {tms tdi trst_n}]
    # tdo leaves a falling-edge register, and the next device on the chain takes it
    # on the rising edge, so its path inside has half a tck period.
    set_output_delay {*}$outside -max 8000 [get_ports tdo]
    set_output_delay {*}$outside -min 0 [get_ports tdo]

    # test pins in the layout flow
    if {!$hold_test_pins} {
        # Outside sign-off scan_en is left free, so that shift paths get their hold
        # repair at the core clock. It changes only in the test modes, at 10 ns, where
        # sign-off times it, so its setup is not held to the core clock.
        set_false_path -setup -from [get_ports scan_en]
    # The asynchronous-reset flops take their scan input through a mux in front
    # of D, whose A1 input the chain drives. In the functional modes scan_en
    # holds that input off, so only shift mode times it, at 10 ns.
    set_false_path -setup -through [get_pins -quiet scan_mux_*/A1]
    }

    # resets
    # Each reset pin is asserted at any time and released through the two-flop
    # synchronizer of its domain, so only its wire to those flops is bounded: one
    # core period past the pin's budget. In the test modes the pins drive the flops
    # through the bypass and are timed as inputs.
    set_max_delay -ignore_clock_latency 900.9 -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.*/RESETN}]
    # The release of rst_n is asynchronous to clk, so it has no hold relation.
    set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.*/RESETN}]
    # ring_rst_n: as rst_n, from its ring-domain budget.
    set_max_delay -ignore_clock_latency 4900.9 -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset_sync.*/RESETN}]
    # The release of ring_rst_n is asynchronous to ring_clk, so it has no hold relation.
    set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset_sync.*/RESETN}]
    # trst_n: as rst_n, from its TAP budget.
    set_max_delay -ignore_clock_latency 8900.9 -from [get_ports trst_n] -to [get_pins {u_tap_reset_sync.*/RESETN}]
    # The release of trst_n is asynchronous to tck, so it has no hold relation.
    set_false_path -hold -from [get_ports trst_n] -to [get_pins {u_tap_reset_sync.*/RESETN}]

    # crossings
    # clk, ring_clk and tck are asynchronous. They meet only at two-flop
    # synchronizers and at words that a toggle handshake holds steady, so each
    # crossing is bounded to one core period of wire and logic, whatever the
    # clock tree latency.
    set_max_delay -ignore_clock_latency 900.9 -from [get_clocks {ring_clk tck}] -to [get_clocks clk]
    # Core-domain registers that capture ring or TAP data have no hold relation to
    # their launching clock.
    set_false_path -hold -from [get_clocks {ring_clk tck}] -to [get_clocks clk]
    # Crossings into the ring domain: bounded as above.
    set_max_delay -ignore_clock_latency 900.9 -from [get_clocks {clk tck}] -to [get_clocks ring_clk]
    # Ring-domain registers that capture core or TAP data have no hold relation to
    # their launching clock.
    set_false_path -hold -from [get_clocks {clk tck}] -to [get_clocks ring_clk]
    # Crossings into the TAP domain: bounded as above.
    set_max_delay -ignore_clock_latency 900.9 -from [get_clocks {clk ring_clk}] -to [get_clocks tck]
    # TAP registers that capture core or ring data have no hold relation to their
    # launching clock.
    set_false_path -hold -from [get_clocks {clk ring_clk}] -to [get_clocks tck]
}
