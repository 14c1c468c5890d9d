# Reports of laypnr that OpenROAD lacks, for the placed design

# The late paths by register, with what their time goes to, as a table
proc report_late_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}

# Whether the placement will route, and where it is crowded
proc report_routability {crowded summary} {
    check_routability -report_file $crowded > $summary
}
