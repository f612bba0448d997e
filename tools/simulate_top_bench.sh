#!/usr/bin/env bash
# ==============================================================================
# simulate_top_bench.sh : top testbench runs in the four-state simulator
# ==============================================================================

# usage: simulate_top_bench.sh RUN [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
run="$1"
seed="${2:-1}"
build="$root/build/bench"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"
cd "$root"

# Cell models and file list
python3 tests/asap7_lvt_cells.py "$build/cells_sim.v" > /dev/null
list="$build/top_bench_sim.f"
{
  for file in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
    echo "-v $kit/asap7sc7p5t_$file.v"
  done
  echo "-v $build/cells_sim.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
  ls macros/*.sv
} > "$list"
grep -q "tb/bma_top_tb.sv" "$list"

# Run
# The simulator exits 0 after BENCH FAIL, which the bench prints without $error,
# so the verdict is read from the last line.
log="$build/sim_${run}_seed${seed}.log"
poppy sim -f "$list" --top bma_top_tb --seed "$seed" --threads 1 --build-threads 1 \
  +test="$run" +seed="$seed" +period_ns=0.709 > "$log" 2>&1 || true
tail -n 1 "$log"
[ "$(tail -n 1 "$log")" = "BENCH PASS" ]
