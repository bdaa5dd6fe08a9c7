#!/usr/bin/env bash
# usage: simulate.sh NETLIST WORKDIR NAME [FROM_NS TO_NS], writes WORKDIR/NAME.log and, for a window, NAME.vcd
set -eo pipefail

netlist=$1
workdir=$(realpath -m "$2")
name=$3
from_ns=$4
to_ns=$5
root=$(pwd)
# the bench's folder, the released one unless POWER_TB_DIR names a patched copy
tb_dir=$(realpath -m "${POWER_TB_DIR:-$root/tb}")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$workdir"

# the kit models only the RVT cells, and every Vt flavour has the same function
sim_netlist=$workdir/netlist_rvt.v
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$sim_netlist"

cat > "$workdir/files.f" <<LIST
$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_OA_RVT_TT_201020.v
$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/empty.v
$root/tb/models/fakeregfile_128x64.sv
$root/tb/models/fakeram_256x64.sv
$sim_netlist
$tb_dir/bmrx_tb_ref.sv
$tb_dir/bmrx_tb.sv
$root/tools/power/power_tb.sv
LIST

window=()
if [ -n "$to_ns" ]; then
  window=(+power_vcd="$workdir/$name.vcd" +power_from_ns="$from_ns" +power_to_ns="$to_ns")
fi

# plusargs for the bench from POWER_BENCH_ARGS, such as a grade's clk_core period
read -r -a bench_args <<< "${POWER_BENCH_ARGS:-}"

# the bench reads its cases relative to the project root
poppy sim -f "$workdir/files.f" --top power_tb -nospecify --threads 2 +test=workload "${bench_args[@]}" "${window[@]}" \
  > "$workdir/$name.log" 2>&1
