#!/usr/bin/env bash
# ==============================================================================
# run_clock_mux.sh : clock-mux testbench on RTL or a netlist
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
build="$root/build/clock_mux"
seeds="1 2 3"
simulators="verilator hook"
hook="$root/tools/simulate_all_ones.sh"

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)    netlist=$(realpath "$2"); shift 2 ;;
    --build)      build=$(realpath -m "$2"); shift 2 ;;
    --seeds)      seeds="$2"; shift 2 ;;
    --simulators) simulators="$2"; shift 2 ;;
    --hook)       hook=$(realpath -m "$2"); shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--build DIR] [--seeds 'N ...'] [--simulators 'verilator hook'] [--hook SCRIPT]" >&2; exit 2 ;;
  esac
done

mkdir -p "$build"

# Design files
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "ERROR: no netlist at $netlist" >&2; exit 1; }
  label="netlist"
  if grep -q "^\s*module\s\+port_clock_mux\b" "$netlist"; then
    design_files=("$netlist")
  else
    # A flat partition netlist: take the mux cells out by instance name
    python3 "$root/tests/extract_clock_mux.py" "$netlist" "$build/port_clock_mux_netlist.v"
    design_files=("$build/port_clock_mux_netlist.v")
  fi
else
  design_files=("$root/rtl/lib/sync_2ff.sv" "$root/rtl/lib/clock_gate.sv" "$root/rtl/port/port_clock_mux.sv")
  label="rtl"
fi
for file in "${design_files[@]}"; do
  [ -f "$file" ] || { echo "ERROR: missing $file" >&2; exit 1; }
done

# Cell models
# Verilator runs start every storage cell at one (+verilator+rand+reset+1) and
# at random (+verilator+rand+reset+2). The other simulator starts at one
# through its hook.
python3 "$root/tests/asap7_lvt_cells.py" "$build/cells_verilator.v" --verilator > "$build/cells_verilator.log"
python3 "$root/tests/asap7_lvt_cells.py" "$build/cells_kit.v" > "$build/cells_kit.log"
kit_models=()
for file in "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
  kit_models+=(-v "$file")
done
[ "${#kit_models[@]}" -ge 10 ] || { echo "ERROR: ASAP7 cell models not found" >&2; exit 1; }

status=0
summary=()

check_log() {
  local name="$1" log="$2" code="$3"
  local last
  last=$(grep -v -e '^\s*$' -e '^- ' -e '^%' "$log" | tail -n 1 || true)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    summary+=("$name: BENCH PASS")
  else
    summary+=("$name: BENCH FAIL (exit $code, last line '$last', see $log)")
    status=1
  fi
}

for simulator in $simulators; do
  case "$simulator" in
    verilator)
      model="$build/verilator_${label}"
      code=0
      verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique \
        --top-module port_clock_mux_tb -Mdir "$model" \
        "${kit_models[@]}" "$build/cells_verilator.v" "${design_files[@]}" "$root/tests/port_clock_mux_tb.sv" \
        > "$model.build.log" 2>&1 || code=$?
      for seed in $seeds; do
        for start in 1 2; do
          log="$build/verilator_${label}_seed${seed}_start${start}.log"
          run_code=$code
          if [ "$code" -ne 0 ]; then
            tail -n 20 "$model.build.log" > "$log"
          else
            timeout 600 "$model/Vport_clock_mux_tb" \
              +verilator+rand+reset+"$start" +verilator+seed+"$seed" +verilator+quiet +seed="$seed" > "$log" 2>&1 || run_code=$?
          fi
          check_log "verilator $label seed $seed start $([ $start = 1 ] && echo ones || echo random)" "$log" "$run_code"
        done
      done
      ;;
    hook)
      printf '%s %s\n' "${kit_models[@]}" > "$build/files_${label}.f"
      printf '%s\n' "$build/cells_kit.v" "${design_files[@]}" "$root/tests/port_clock_mux_tb.sv" >> "$build/files_${label}.f"
      for seed in $seeds; do
        log="$build/hook_${label}_seed${seed}.log"
        code=0
        if [ ! -x "$hook" ]; then
          echo "simulator hook $hook is missing" > "$log"
          code=1
        else
          timeout 900 "$hook" "$build/files_${label}.f" port_clock_mux_tb "$seed" "$log" || code=$?
        fi
        check_log "hook $label seed $seed start ones" "$log" "$code"
      done
      ;;
    *)
      echo "ERROR: unknown simulator $simulator" >&2
      exit 2
      ;;
  esac
done

printf '%s\n' "${summary[@]}"
exit $status
