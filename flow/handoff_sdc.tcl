# Constraints of one sign-off mode at one corner, as they stand on the routed
# block

set_thread_count $::env(HANDOFF_THREADS)
source flow/libraries.tcl
set final $::env(FINAL_DIR)
read_db $final/$level.odb

# The parasitics come first, as at sign-off, so that each port budget counts
# from the register nearest the mean clock arrival of the routed tree at this
# corner. That register differs between corners, so every corner has an SDC
# of its own.
read_spef $final/$level.spef
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_LEVEL_DIR)/${level}_$::env(SIGNOFF_MODE)_$corner.sdc
