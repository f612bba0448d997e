#!/usr/bin/env bash
# ==============================================================================
# simulate_all_ones.sh : simulator run with storage cells starting at one
# ==============================================================================

# usage: simulate_all_ones.sh FILE_LIST TOP SEED LOG
set -uo pipefail

poppy sim -f "$1" --top "$2" --seed "$3" -initreg 1 --threads 1 --build-threads 1 +seed="$3" > "$4" 2>&1
