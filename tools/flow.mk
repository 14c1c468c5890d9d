# Tool commands of the flow: synthesis, layout, equivalence

SYNTH_ENV = TMPDIR=/tmp
SYNTH = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref
SYNTH_LINT = gatesyn lint --rules chip
PNR = laypnr -threads 8 -no_splash -exit
EQCHECK = tools/eqcheck.sh
