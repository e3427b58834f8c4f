#!/usr/bin/env bash
# Builds the rse_cluster testbench with Verilator and runs each test from the
# repository root. Usage: tb/run.sh [test ...]; PLUSARGS adds plusargs to every run,
# BENCH_DIR sets the build folder, RTL_DIR the RTL folder and POWER_UP_SEEDS the
# number of power_up runs.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_DIR:-$root/build/h_bench}
rtl=${RTL_DIR:-$root/rtl}
period_ns=0.8889
power_up_seeds=${POWER_UP_SEEDS:-200}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload bm25_rate saturated back_to_back apply model_error core_reset apb_reset load_order
         prune apply_boundary power_up apb_reset_apply apb_reset_snapshot lanes_12 lanes_6)
fi

mkdir -p "$build"
cd "$root" || exit 1

# the clock gate cell of the kit, as a latch and an and gate
cat > "$build/icg_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# builds the bench from the RTL in $2 into folder $1, packages first
build_bench() {
  local folder=$1 source=$2
  local packages=() modules=()
  local file
  for file in "$source"/*.sv; do
    case $file in
      *_pkg.sv) packages+=("$file") ;;
      *) modules+=("$file") ;;
    esac
  done
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique -j 4 \
      --top-module rse_tb -Mdir "$folder/obj_dir" -o Vrse_tb \
      "${packages[@]}" "${modules[@]}" tb/models/*.sv tb/rse_tb.sv "$build/icg_cell.sv" \
      > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    echo "BUILD FAIL (log in $folder/build.log)"
    return 1
  fi
}

# A lanes_N test runs on a copy of the RTL whose partition default is N lanes.
# Only the package value changes, so the copy builds the way the flow does.
# These builds run beside the main one.
prepare_lanes() {
  local test=$1
  local lanes=${test#lanes_}
  local folder=$build/$test
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$rtl"/*.sv "$folder/rtl/"
  if ! grep -q 'localparam int LANES = 8;' "$folder/rtl/rse_forest_pkg.sv" 2>/dev/null; then
    echo "BUILD FAIL: no 'localparam int LANES = 8;' in $rtl/rse_forest_pkg.sv" > "$folder.prepare.log"
    return 1
  fi
  sed -i "s/localparam int LANES = 8;/localparam int LANES = $lanes;/" "$folder/rtl/rse_forest_pkg.sv"
  build_bench "$folder" "$folder/rtl" > "$folder.prepare.log" 2>&1 && touch "$folder/ready"
}

binary_for() {
  local test=$1
  case $test in
    lanes_*)
      if [ ! -f "$build/$test/ready" ]; then
        cat "$build/$test.prepare.log" >&2
        return 1
      fi
      echo "$build/$test/obj_dir/Vrse_tb"
      ;;
    *)
      echo "$build/obj_dir/Vrse_tb"
      ;;
  esac
}

# last line BENCH PASS and no BENCH FAIL anywhere
verdict_of() {
  local last
  last=$(grep -v '^- ' "$1" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$1"; then
    echo PASS
  else
    echo FAIL
  fi
}

need_main=0
builds=()
for test in "${tests[@]}"; do
  case $test in
    lanes_*)
      prepare_lanes "$test" &
      builds+=($!)
      ;;
    *) need_main=1 ;;
  esac
done
if [ $need_main = 1 ]; then
  if ! build_bench "$build" "$rtl"; then
    wait "${builds[@]}"
    exit 1
  fi
fi
wait "${builds[@]}"

failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  if ! binary=$(binary_for "$test"); then
    printf '%-18s FAIL   build\n' "$test"
    failed=1
    continue
  fi
  log=$build/$test.log
  case $test in
    power_up)
      # every flip-flop starts from random state, one run per seed
      : > "$log"
      bad=()
      for seed in $(seq 1 "$power_up_seeds"); do
        # shellcheck disable=SC2086
        "$binary" +test="$test" ${PLUSARGS:-} +period_ns=$period_ns \
          +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log.$seed" 2>&1
        if [ "$(verdict_of "$log.$seed")" = FAIL ]; then
          bad+=("$seed")
          sed "s/^/seed $seed: /" "$log.$seed" >> "$log"
        fi
        rm -f "$log.$seed"
      done
      if [ ${#bad[@]} -eq 0 ]; then
        verdict=PASS
        echo "BENCH PASS, $power_up_seeds seeds" >> "$log"
      else
        verdict=FAIL
        echo "BENCH FAIL seeds ${bad[*]} of $power_up_seeds" >> "$log"
      fi
      ;;
    *)
      # shellcheck disable=SC2086
      "$binary" +test="$test" ${PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
      verdict=$(verdict_of "$log")
      ;;
  esac
  end=$(date +%s.%N)
  [ "$verdict" = FAIL ] && failed=1
  printf '%-18s %s %6.2f s  %s\n' "$test" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep "BENCH FAIL" "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'total %.2f s of simulation\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
