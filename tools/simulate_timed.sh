#!/usr/bin/env bash
# ==============================================================================
# simulate_timed.sh : simulator run with specify blocks and timing checks
# ==============================================================================

# usage: simulate_timed.sh FILE_LIST INCLUDE_DIR TOP SEED REPORT LOG [PLUSARGS...]
set -uo pipefail

list="$1" include="$2" top="$3" seed="$4" report="$5" log="$6"
shift 6
poppy sim -f "$list" -I "$include" --top "$top" --seed "$seed" --threads 1 --build-threads 1 \
  -tchk_report "$report" "$@" > "$log" 2>&1
