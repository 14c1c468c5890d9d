# Options and checks of laypnr that OpenROAD lacks, for the stages from the
# clock tree on

# laypnr's tree builder trades skew for slack unless it is bounded.
proc clock_skew_bound {skew} {
    list -max_skew $skew
}

# Opens, dead ends and loops of the routed metal
proc check_routed_wiring {report} {
    set faults [check_wiring -verbose]
    set channel [open $report w]
    puts $channel "wiring faults $faults"
    close $channel
    return $faults
}
