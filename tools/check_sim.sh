#!/bin/sh
# One simulation of the project's own checks: check_sim.sh KIND WORKDIR TOP FILE... -- PLUSARG...

set -u
kind=$1
work=$2
top=$3
shift 3
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files="$files $1"
    shift
done
[ $# -gt 0 ] && shift
limit=${CHECK_TIMEOUT:-3600}
threads=${CHECK_THREADS:-4}
mkdir -p "$work"

case $kind in
icarus)
    timeout "$limit" iverilog -g2012 -o "$work/sim.vvp" -s "$top" $files > "$work/compile.log" 2>&1 || exit 3
    timeout "$limit" vvp -n "$work/sim.vvp" "$@" > "$work/run.log" 2>&1 || exit 4
    ;;
poppy)
    # Poppy compiles and runs in one step, so both go to run.log. Unlike Icarus it
    # keeps zero-delay scan shifts free of races behind deep clock buffer chains.
    : > "$work/compile.log"
    timeout "$limit" poppy sim --top "$top" --threads "$threads" --build-threads "$threads" \
        --cache "$work/cache" $files "$@" > "$work/run.log" 2>&1 || exit 4
    ;;
*)
    echo "check_sim.sh: unknown simulator kind $kind" >&2
    exit 2
    ;;
esac
