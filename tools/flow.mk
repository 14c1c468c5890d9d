# Tool commands of the flow: synthesis, layout, equivalence

SYNTH_ENV = TMPDIR=/tmp
SYNTH = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref
SYNTH_LINT = gatesyn lint --rules chip
PNR = laypnr -threads 8 -no_splash -exit
EQUIV = tools/eqcheck.sh
EQUIV_SCRIPTS = tools/eqcheck.sh tools/eqcheck_job.py
