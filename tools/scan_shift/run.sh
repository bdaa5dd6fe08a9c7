#!/usr/bin/env bash
# run.sh NETLIST CHAINS_JSON OUT_DIR [SEED]
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST CHAINS_JSON OUT_DIR [SEED]" >&2
  exit 2
fi
netlist=$1
chains=$2
out=$3
seed=${4:-1}
here=$(cd "$(dirname "$0")" && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for file in "$netlist" "$chains"; do
  test -f "$file" || { echo "scan shift: missing $file" >&2; exit 1; }
done
command -v poppy > /dev/null || { echo "scan shift: the simulator poppy is not on PATH" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out/cells"

# the kit models only the R cells; the L and SL cells behave alike and get renamed copies
models=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v) || { echo "scan shift: no cell models in $cells" >&2; exit 1; }
for model in $models; do
  base=$(basename "$model")
  cp "$model" "$out/cells/$base"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$out/cells/${base/RVT/LVT}"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$out/cells/${base/RVT/SLVT}"
done
cp "$cells/empty.v" "$out/cells/empty.v"

python3 "$here/chains_header.py" "$chains" > "$out/scan_chains.svh" || exit 1
{
  echo "+incdir+$out"
  ls "$out"/cells/*.v
  echo "$here/macros.sv"
  echo "$(realpath "$netlist")"
  echo "$here/scan_shift_tb.sv"
} > "$out/files.f"

start=$(date +%s)
poppy sim -f "$out/files.f" --top scan_shift_tb --seed "$seed" --threads 2 -nospecify \
  --timescale 1ns/1ps +seed="$seed" > "$out/sim.log" 2>&1
status=$?
echo "scan shift: simulator exit $status after $(( $(date +%s) - start )) s" >> "$out/sim.log"
grep "^scan shift:\|^SCAN SHIFT" "$out/sim.log" | tail -n 24
if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
  exit 0
fi
grep -q "^SCAN SHIFT" "$out/sim.log" || tail -n 20 "$out/sim.log"
exit 1
