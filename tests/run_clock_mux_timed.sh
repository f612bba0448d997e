#!/usr/bin/env bash
# ==============================================================================
# run_clock_mux_timed.sh : clock muxes of routed netlists with SDF delays
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/clock_mux_timed"
seeds="1 2 3 4 5 6 7 8"
simulator="$root/tools/simulate_timed.sh"
port_netlist=""
top_netlist=""
port_sdf=""
top_sdf=""
libs=""

while [ $# -gt 0 ]; do
  case "$1" in
    --port-netlist) port_netlist=$(realpath "$2"); shift 2 ;;
    --top-netlist)  top_netlist=$(realpath "$2"); shift 2 ;;
    --port-sdf)     port_sdf=$(realpath "$2"); shift 2 ;;
    --top-sdf)      top_sdf=$(realpath "$2"); shift 2 ;;
    --libs)         libs="$2"; shift 2 ;;
    --build)        build=$(realpath -m "$2"); shift 2 ;;
    --seeds)        seeds="$2"; shift 2 ;;
    --simulator)    simulator=$(realpath -m "$2"); shift 2 ;;
    *) echo "usage: $0 --port-netlist V --port-sdf DIR [--top-netlist V --top-sdf DIR] --libs 'LIB ...' [--build DIR] [--seeds 'N ...'] [--simulator SCRIPT]" >&2; exit 2 ;;
  esac
done

[ -n "$port_netlist" ] && [ -n "$port_sdf" ] && [ -n "$libs" ] || { echo "ERROR: the partition netlist, its SDF folder and the Liberty files are needed" >&2; exit 2; }
[ -x "$simulator" ] || { echo "ERROR: simulator script $simulator is missing" >&2; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# Each cone is LEVEL:INSTANCE:KIND. The static muxes are found by the name of
# their output cell, and each level must hold the ones that the design has.
cones=("bma_port:u_port_clock_mux:port")
static_muxes() {
  grep -oE '^ *AO22x[0-9a-z]+_ASAP7_75t_[LRS]+ +\\[^ ]*clock_mux\.u_clock_or ' "$1" \
    | sed -E 's/^ *[^ ]+ +\\//; s/\.u_clock_or $//' | sort
}
expected_static=("bma_port:u_core_clock_mux")
levels=(bma_port)
if [ -n "$top_netlist" ]; then
  expected_static+=("bma_top:u_reset.u_core_clock_mux" "bma_top:u_reset.u_ring_clock_mux")
  levels+=(bma_top)
fi
found_static=()
for level in "${levels[@]}"; do
  netlist=$([ "$level" = bma_port ] && echo "$port_netlist" || echo "$top_netlist")
  [ -f "$netlist" ] || { echo "ERROR: no netlist $netlist" >&2; exit 1; }
  for instance in $(static_muxes "$netlist"); do
    found_static+=("$level:$instance")
    cones+=("$level:$instance:static")
  done
done
if [ "${found_static[*]}" != "${expected_static[*]}" ]; then
  echo "ERROR: static clock muxes found: ${found_static[*]:-none}; expected: ${expected_static[*]}" >&2
  exit 1
fi

for cone in "${cones[@]}"; do
  IFS=: read -r level instance kind <<< "$cone"
  netlist=$([ "$level" = bma_port ] && echo "$port_netlist" || echo "$top_netlist")
  folder="$build/$level.$instance"
  mkdir -p "$folder"
  python3 "$root/tests/extract_clock_cone.py" "$netlist" "$folder/cone.v" --description "$folder/cone.json" \
    --instance "$instance" --kind "$kind" --top "$level" \
    --module "$([ "$kind" = port ] && echo port_clock_mux_cone || echo static_clock_mux_cone)" \
    | tee "$folder/extract.log"
done

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

cells=$(python3 -c 'import json, sys; print(" ".join(sorted({item["cell"] for path in sys.argv[1:] for item in json.load(open(path))["instances"].values()})))' "$build"/*/cone.json)
# shellcheck disable=SC2086
python3 "$root/tests/asap7_timed_cells.py" "$build/cells.v" --arcs "$build/arcs.json" --cells $cells --lib $libs

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The slow corner takes the late values of the SDF and the fast corner the
# early ones.
status=0
summary=()
for cone in "${cones[@]}"; do
  IFS=: read -r level instance kind <<< "$cone"
  folder="$build/$level.$instance"
  sdf_dir=$([ "$level" = bma_port ] && echo "$port_sdf" || echo "$top_sdf")
  for corner in SS FF; do
    value=$([ $corner = SS ] && echo max || echo min)
    mkdir -p "$folder/$corner"
    python3 "$root/tests/clock_cone_sdf.py" "$sdf_dir/$corner.sdf" "$folder/cone.json" "$build/arcs.json" \
      --value $value --sdf-out "$folder/$corner/cone.sdf" --delays-out "$folder/$corner/path_delays.svh" \
      | tee "$folder/$corner/sdf.log"
    printf '%s\n' "$build/cells.v" "$folder/cone.v" "$root/tests/${kind}_clock_mux_timed_tb.sv" > "$folder/$corner/files.f"

    if [ "$kind" = port ]; then
      runs=()
      for seed in $seeds; do
        runs+=("ones:$seed" "random:$seed")
      done
      top=port_clock_mux_timed_tb
    else
      runs=("ones:1")
      top=static_clock_mux_timed_tb
    fi
    for run in "${runs[@]}"; do
      IFS=: read -r start seed <<< "$run"
      name="$level $instance $corner start $start seed $seed"
      log="$folder/$corner/${start}_$seed.log"
      report="$folder/$corner/${start}_$seed.tchk"
      arguments=(+sdf="$folder/$corner/cone.sdf" +seed="$seed" +start_"$start" +corner="$corner")
      if [ "$kind" = static ]; then
        case "$instance" in
          *ring*) arguments+=(+functional=clk_ring +functional_half_ps=5000 +reset_min_ps=40000) ;;
          *)      arguments+=(+functional=clk_core +functional_half_ps=354.5 +reset_min_ps=16000) ;;
        esac
      fi
      code=0
      timeout 600 "$simulator" "$folder/$corner/files.f" "$folder/$corner" $top "$seed" "$report" "$log" \
        "${arguments[@]}" || code=$?
      last=$(grep -v -e '^\s*$' -e '^\[tchk\]' "$log" | tail -n 1 || true)
      if grep -qi 'warning.*sdf' "$log"; then
        summary+=("$name: BENCH FAIL (the SDF was not read, see $log)")
        status=1
      elif [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        summary+=("$name: BENCH FAIL (exit $code, last line '$last', see $log)")
        status=1
      elif ! python3 "$root/tests/clock_mux_timing_checks.py" "$log" "$report" --kind $kind > "$log.checks"; then
        summary+=("$name: BENCH FAIL ($(tail -n 1 "$log.checks"))")
        status=1
      else
        summary+=("$name: BENCH PASS, $(tail -n 1 "$log.checks")")
      fi
      grep -E '^(FIGURE|path )' "$log" | sed "s/^/$level $instance $corner $start $seed  /" >> "$build/figures.txt" || true
    done
  done
done

printf '%s\n' "${summary[@]}"
exit $status
