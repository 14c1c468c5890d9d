# Mode, derates and port electrical settings shared by both levels (ps, fF)

# mode
# Sign-off names the mode in SIGNOFF_MODE. Synthesis and the layout flow read the
# functional mode with scan_en and test_mode left free, so that shift paths are
# timed at the core clock and get their hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
set hold_test_pins [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$mode ni {func shift capture bist}} {
    error "unknown SIGNOFF_MODE $mode"
}
set test_clocked [expr {$mode in {shift capture}}]

# 5% OCV on every cell and net
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

proc set_port_electrical {inputs outputs} {
    # Timing views of a hardened block are written without the driver, which the
    # block's Liberty would otherwise count into every input arc.
    if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
    }
    set_load 10 $outputs
}
