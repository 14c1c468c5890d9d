# Tool commands of the project's own checks

# kinds that tools/check_sim.sh runs: netlists and four-state runs
CHECK_NETLIST_SIM = poppy
CHECK_FOURSTATE_SIM = poppy
CHECK_TIMER = laypnr -threads 4 -no_splash -exit
