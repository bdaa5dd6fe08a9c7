#!/bin/sh
# tools/eqcheck/run.sh NETLIST STAGES_DIR NUM_WINDOWS [SOURCES..], run from the repository root
set -eu
netlist=$1
stages=$2
num_windows=$3
shift 3
if [ $# -eq 0 ]; then set -- rtl/*.sv; fi

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "${EQ_WORK:-build/eq}")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=""
for vt in RVT LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs="$libs $(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)"
    done
done
libs="$libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib"

# scan ports appear in the netlist once the chains are stitched
removed=""
if grep -q 'SDFH' "$netlist"; then removed="--remove-port scan_out"; fi

# reference
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top bmrx -G NUM_WINDOWS=$num_windows $lib_flags $removed \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# candidate, with the scan outputs made inner wires where the reference lost them
if [ -n "$removed" ]; then
    sed -e '/^module bmrx *(/,/;/ { s/, *scan_out\b//; /^ *scan_out,$/d; }' \
        -e 's/^\( *\)output \(\[7:0\] *\)\?scan_out;/\1wire \2scan_out;/' "$netlist" > "$work/in/bmrx.v"
else
    cp "$netlist" "$work/in/bmrx.v"
fi
cp -r "$stages" "$work/in/stages"

# an x of the reference (a read past the end of an array, say) lets any value of the netlist pass there
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then golden_x=dont_care; fi

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/bmrx.v', 'in/ref.v.boxes']
verilog_design1_top: 'bmrx'
verilog_design2_top: 'bmrx'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_sched', 'pclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 2
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
exec eqcheck --config job.yaml
