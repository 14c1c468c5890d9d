# Abstract and timing view of the routed top for one corner, for the hand-off

set_thread_count $::env(HANDOFF_THREADS)
source flow/libraries.tcl
set final $::env(FINAL_DIR)
set handoff $::env(HANDOFF_LEVEL_DIR)
read_db $final/$level.odb

# The SDC is read without the input drivers (SDC_FOR_VIEWS), which the model
# would otherwise count into every input arc, and with the tree built, so that
# the model carries the block's own clock insertion delay.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $final/$level.spef
write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib

# abstract, once
# The supply comes from bumps on the M8 and M9 straps, so those straps become
# the supply pins in place of the grid's stubs at the outline. They leave the
# special wiring of this session, with the vias onto them, so that the
# abstract obstructs M1 to M7 only.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[[$via getTopLayer] getName] in {M8 M9}} {
                        odb::dbSBox_destroy $box
                    }
                } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    odb::dbSBox_destroy $box
                }
            }
        }
        $bpin setPlacementStatus FIRM
    }
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
