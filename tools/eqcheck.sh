#!/bin/sh
# Equivalence of one netlist: tools/eqcheck.sh LEVEL FOLDER NETLIST [GOLDEN_NETLIST]
# Without a golden netlist the netlist is proved against the RTL. With one (the
# synthesized netlist), a placed netlist is proved against it register by
# register, with scan_en and scan_in held low, scan_out left out and the lockup
# latches cut.
set -e
level=$1
folder=$(realpath -m "$2")
netlist=$3
golden=${4:-}
lib_dir=$PLATFORM_DIR/lib/NLDM

libs=""
for flavour in RVT LVT SLVT; do
    for group in INVBUF_${flavour}_SS_nldm_220122 SIMPLE_${flavour}_SS_nldm_211120 AO_${flavour}_SS_nldm_211120 \
                 OA_${flavour}_SS_nldm_211120 SEQ_${flavour}_SS_nldm_220123; do
        libs="$libs --lib $(ls $lib_dir/asap7sc7p5t_$group.lib*)"
    done
done
libs="$libs --lib $lib_dir/fakeregfile_128x64.lib --lib $lib_dir/fakeram7_64x256.lib"
if [ "$level" = vpu_top ]; then
    clocks="--clock clk --clock ring_clk --clock tck --clock scan_clk"
else
    clocks="--clock clk"
fi

boxes=""
if [ "$level" = vpu_top ]; then
    boxes="--blackbox vpu_lane"
fi
rm -rf "$folder"
mkdir -p "$folder/reference"
gatesyn ref --top "$level" $libs $boxes --threads 8 -o "$folder/reference/ref.v" \
    --findings "$folder/reference/ref.findings" $(cat build/rtl.f) > "$folder/reference.log" 2>&1
if [ -n "$golden" ]; then
    python3 tools/eqcheck_job.py --folder "$folder/run" --top "$level" --paired --golden "$golden" --netlist "$netlist" \
        --boxes "$folder/reference/ref.v.boxes" $libs $clocks --constant scan_en=0 --hold-low scan_in --drop-port scan_out \
        --cut-lockups
else
    python3 tools/eqcheck_job.py --folder "$folder/run" --top "$level" --golden "$folder/reference/ref.v" \
        --findings "$folder/reference/ref.findings" --netlist "$netlist" $libs $clocks --hints "build/$level/synth/stages"
fi
cd "$folder/run"
eqcheck --config job.yaml > run.log 2>&1
