# Fillers, checks, and the final database, DEF, netlist and parasitics

source flow/backend.tcl
source flow/spares.tcl
set clock_tree_built 1
read_stage 10_eco
set final $build/final
file mkdir $final

# fillers
# Plain fillers only, in each threshold flavour so that every gap takes the
# implant of its neighbours. Decap cells placed after routing can break
# spacing to the wires above them, so the decap went in before the routes.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# checks
check_placement -verbose > $build/reports/11_check_placement.txt
check_routed_wiring $build/reports/11_wiring.txt
drt::check_drc -output_file $build/reports/11_drc.rpt
check_antennas -report_file $build/reports/11_antennas.txt
foreach net {VDD VSS} {
    check_power_grid -net $net > $build/reports/11_grid_$net.txt
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers [lmap cell $decap_cells { string cat ${cell}_ASAP7_75t_$decap_flavour }]] $final/$level.v
write_spares $final/${level}_spares.tsv
write_sdc $final/$level.sdc

extract_timing $final/$level.spef
report_stage 11_finish
report_clock_groups $build/reports/11_clock_groups.txt

set channel [open $build/reports/11_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts_to $build/reports/11_finish.txt "router violations $markers"
