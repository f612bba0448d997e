#!/usr/bin/env bash
# ==============================================================================
# run_units.sh : unit testbenches in Verilator
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/units"
jobs="${THREADS:-4}"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"

mkdir -p "$build"
cd "$root"

# Cell models
# The kit's flop models pass a value through a whole chain on one edge in
# Verilator, so flops and latches are built from the kit's Liberty instead.
python3 tests/asap7_lvt_cells.py --verilator "$build/cells.v" > "$build/cells.log" 2>&1 || {
  echo "FAIL  cell models (see $build/cells.log)"
  exit 1
}
cells=(-v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
       -v "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
       -v "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
       -v "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
       -v "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
       -v "$build/cells.v")
warnings=(-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD)

passed=0
failed=0

verdict() {
  local name=$1
  local log=$2
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $log)"
  fi
}

build_bench() {
  local name=$1
  shift
  verilator --binary --timing --assert -j "$jobs" "${warnings[@]}" --Mdir "$build/$name" -o sim "$@" \
    > "$build/$name.build.log" 2>&1
}

# ------------------------------------------------------------------------------
# Partition units
# ------------------------------------------------------------------------------

for length in 6 16 18; do
  name=partition_$length
  if ! build_bench "$name" -GCORR_LEN=$length --top-module partition_unit_tb "${cells[@]}" \
       rtl/lib/*.sv rtl/port/*.sv tests/partition_unit_tb.sv; then
    failed=$((failed + 1))
    echo "FAIL  $name build (see $build/$name.build.log)"
    continue
  fi
  for folder in tests/cases/partition/*/; do
    case_length=$((16#$(head -n 1 "$folder/config.hex")))
    [ "$case_length" = "$length" ] || continue
    log="$build/$name.$(basename "$folder").log"
    "$build/$name/sim" +verilator+seed+1 +verilator+rand+reset+2 +verilator+quiet +case="$folder" > "$log" 2>&1
    verdict "$name $(basename "$folder")" "$log"
  done
done

# ------------------------------------------------------------------------------
# Estimator
# ------------------------------------------------------------------------------

for folder in tests/cases/estimator/*/; do
  case_name=$(basename "$folder")
  length=$(echo "$case_name" | grep -o '[0-9]*$')
  name=estimator_$length
  if [ ! -x "$build/$name/sim" ]; then
    build_bench "$name" -GCORR_LEN=$length --top-module estimator_tb rtl/top/estimator*.sv tests/estimator_tb.sv || {
      failed=$((failed + 1))
      echo "FAIL  $name build (see $build/$name.build.log)"
      continue
    }
  fi
  log="$build/$name.$case_name.log"
  "$build/$name/sim" +case="$folder" > "$log" 2>&1
  verdict "estimator $case_name" "$log"
done

# ------------------------------------------------------------------------------
# Top units and crossings
# ------------------------------------------------------------------------------

top_files=(rtl/top/schedule_router.sv rtl/top/window_writer.sv rtl/top/burst_buffer.sv
           rtl/top/estimate_bank.sv rtl/top/estimate_streamer.sv rtl/top/event_counter.sv
           rtl/top/event_source.sv rtl/top/config_receiver.sv rtl/top/snapshot_crossing.sv
           rtl/top/ring_node.sv rtl/lib/sync_2ff.sv rtl/lib/sync_word.sv macros/fakeram7_128x64.sv
           macros/fakeram7_64x256.sv tests/top_unit_tb.sv)
if build_bench top_units --top-module top_unit_tb "${cells[@]}" "${top_files[@]}"; then
  "$build/top_units/sim" > "$build/top_units.log" 2>&1
  verdict "top units" "$build/top_units.log"
else
  failed=$((failed + 1))
  echo "FAIL  top units build (see $build/top_units.build.log)"
fi

crossing_files=(rtl/lib/sync_2ff.sv rtl/lib/sync_word.sv rtl/lib/reset_sync.sv rtl/lib/clock_gate.sv rtl/lib/clock_mux2.sv
                rtl/port/port_clock_mux.sv rtl/port/partition_reset.sv rtl/port/window_fifo.sv
                rtl/port/schedule_fifo.sv rtl/port/grant_receiver.sv rtl/port/port_config.sv
                tests/crossings_unit_tb.sv)
if build_bench crossings --x-initial unique --x-assign unique --top-module crossings_unit_tb \
     "${cells[@]}" "${crossing_files[@]}"; then
  for seed in 1 2 3; do
    for start in 0 1 2; do
      log="$build/crossings.$seed.$start.log"
      if "$build/crossings/sim" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+$start > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  crossings seed $seed start $start"
      else
        failed=$((failed + 1))
        echo "FAIL  crossings seed $seed start $start (see $log)"
      fi
    done
  done
else
  failed=$((failed + 1))
  echo "FAIL  crossings build (see $build/crossings.build.log)"
fi

# ------------------------------------------------------------------------------
# Configuration loads
# ------------------------------------------------------------------------------

ring_files=(rtl/top/ring_node.sv rtl/top/config_receiver.sv rtl/top/event_counter.sv
            rtl/top/event_source.sv rtl/top/snapshot_crossing.sv rtl/lib/sync_2ff.sv rtl/lib/sync_word.sv)
if build_bench config_slot --top-module config_slot_tb "${cells[@]}" "${ring_files[@]}" rtl/top/estimator*.sv \
     tests/config_slot_tb.sv; then
  "$build/config_slot/sim" +case=tests/cases/config_slot > "$build/config_slot.log" 2>&1
  verdict "configuration load inside a slot" "$build/config_slot.log"
else
  failed=$((failed + 1))
  echo "FAIL  configuration slot build (see $build/config_slot.build.log)"
fi

if build_bench config_ring_reset --top-module config_ring_reset_tb "${cells[@]}" "${ring_files[@]}" \
     rtl/port/port_config.sv tests/config_ring_reset_tb.sv; then
  modes=("no window" "window ends in ring reset" "window ends after ring_alive")
  for mode in 0 1 2; do
    log="$build/config_ring_reset.$mode.log"
    "$build/config_ring_reset/sim" +mode=$mode > "$log" 2>&1
    verdict "configuration ring reset, ${modes[$mode]}" "$log"
  done
else
  failed=$((failed + 1))
  echo "FAIL  configuration ring reset build (see $build/config_ring_reset.build.log)"
fi

if build_bench config_trailer_reset --top-module config_trailer_reset_tb "${cells[@]}" "${ring_files[@]}" \
     rtl/port/port_config.sv tests/config_trailer_reset_tb.sv; then
  "$build/config_trailer_reset/sim" > "$build/config_trailer_reset.log" 2>&1
  verdict "configuration ring reset across a waiting load's trailer" "$build/config_trailer_reset.log"
else
  failed=$((failed + 1))
  echo "FAIL  configuration trailer reset build (see $build/config_trailer_reset.build.log)"
fi

if build_bench config_trailer_partition -GCORR_LEN=18 --top-module config_trailer_partition_tb "${cells[@]}" \
     rtl/top/ring_node.sv rtl/top/config_receiver.sv rtl/top/event_counter.sv rtl/top/event_source.sv \
     rtl/top/snapshot_crossing.sv rtl/lib/*.sv rtl/port/*.sv tests/config_trailer_partition_tb.sv; then
  for rate in full reduced; do
    log="$build/config_trailer_partition.$rate.log"
    option=()
    [ "$rate" = reduced ] && option=(+reduced)
    "$build/config_trailer_partition/sim" +case=tests/cases/partition/corr_len_18 "${option[@]}" \
      +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
    verdict "configuration ring reset across a trailer, partition at CORR_LEN 18, $rate rate" "$log"
  done
else
  failed=$((failed + 1))
  echo "FAIL  configuration trailer partition build (see $build/config_trailer_partition.build.log)"
fi

if build_bench config_data_skew --top-module config_data_skew_tb "${cells[@]}" rtl/lib/*.sv \
     rtl/port/port_config.sv rtl/top/config_receiver.sv tests/config_data_skew_tb.sv; then
  "$build/config_data_skew/sim" > "$build/config_data_skew.log" 2>&1
  verdict "configuration loads against skewed cfg_data bits" "$build/config_data_skew.log"
else
  failed=$((failed + 1))
  echo "FAIL  configuration skew build (see $build/config_data_skew.build.log)"
fi

if build_bench config_data_skew_partition -GCORR_LEN=18 --top-module config_data_skew_partition_tb "${cells[@]}" \
     rtl/lib/*.sv rtl/port/*.sv tests/config_data_skew_partition_tb.sv; then
  for rate in full reduced; do
    log="$build/config_data_skew_partition.$rate.log"
    option=()
    [ "$rate" = reduced ] && option=(+reduced)
    "$build/config_data_skew_partition/sim" +case=tests/cases/partition/corr_len_18 "${option[@]}" \
      +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
    verdict "skewed floor write at a trailer and after a port reset, CORR_LEN 18, $rate rate" "$log"
  done
else
  failed=$((failed + 1))
  echo "FAIL  configuration skew partition build (see $build/config_data_skew_partition.build.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
