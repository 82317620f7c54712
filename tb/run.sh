#!/usr/bin/env bash
# Testbench runner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

four_state=0
jobs=3
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --four-state) four_state=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ $# -lt 1 ]]; then
  echo "usage: tb/run.sh [--four-state] [--jobs N] TEST [PLUSARGS...]" >&2
  exit 2
fi
test_name=$1
shift

all_tests=(workload gaps short restart core_reset reg_reset table_write long_length pll test_mode "random +seed=1" realign)
if [[ $test_name == all ]]; then
  runs=("${all_tests[@]}")
else
  runs=("$test_name")
fi

# Collect the sources: RTL without the PLL stub, the macro models, the bench.
# The partition reset check binds into the design, which the sign-off bench must
# not do, so only these runs carry it.
build="${BENCH_BUILD:-$root/build/bench}"
mkdir -p "$build"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [[ ! -f $cell_models ]]; then
  echo "missing the kit's sequential cell models: $cell_models" >&2
  exit 1
fi
{
  ls rtl/common/*.sv rtl/partition/*.sv
  ls rtl/spine/*.sv | grep -v '/dm_pll\.sv$'
  echo views/pll/dm_pll_model.sv
  ls views/sram/*.sv
  echo tb/dm_reset_length_check.sv
  echo tb/dm_tb.sv
} > "$build/sources.f"
echo "$cell_models" > "$build/libraries.f"

# Pass only when the last verdict line is BENCH PASS and nothing failed
passed() {
  ! grep -q -E '^BENCH FAIL|%Error|%Fatal|^ERROR' "$1" &&
    [[ $(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1) == "BENCH PASS" ]]
}

status=0
# Four-state runs go through the project's simulation hook
if [[ $four_state == 1 ]]; then
  for run in "${runs[@]}"; do
    name=${run%% *}
    echo "== four-state run $run"
    start=$(date +%s)
    # shellcheck disable=SC2086
    "${SIMULATE:-tools/simulate.sh}" dm_tb "$build/sources.f" "$build/libraries.f" \
      +test=$run "$@" > "$build/four_state_$name.log" 2>&1 || status=1
    grep -E '^(\[|FIGURE|BENCH)' "$build/four_state_$name.log" | tail -n 40 || true
    passed "$build/four_state_$name.log" || { status=1; tail -n 5 "$build/four_state_$name.log"; }
    echo "run $run took $(( $(date +%s) - start )) s"
  done
  exit $status
fi

# Build once, again when a source changes
binary="$build/verilator/dm_tb"
if [[ ! -x $binary ]] || ! cmp -s "$build/sources.f" "$build/verilator/sources.f" ||
   [[ -n $(find $(cat "$build/sources.f" "$build/libraries.f") -newer "$binary" 2>/dev/null) ]]; then
  echo "== building the bench with Verilator"
  start=$(date +%s)
  verilator --binary --timing --top-module dm_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j "$jobs" --Mdir "$build/verilator" -o dm_tb \
    -f "$build/sources.f" -v "$cell_models" > "$build/verilator_build.log" 2>&1 || {
      grep -E '%Error' "$build/verilator_build.log" | head -n 30
      echo "build failed, see $build/verilator_build.log"
      exit 1
    }
  cp "$build/sources.f" "$build/verilator/sources.f"
  echo "built in $(( $(date +%s) - start )) s"
fi

for run in "${runs[@]}"; do
  name=${run%% *}
  echo "== run $run"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$binary" +test=$run "$@" > "$build/run_$name.log" 2>&1 || status=1
  grep -E '^(\[|FIGURE|BENCH)' "$build/run_$name.log" | tail -n 40 || true
  passed "$build/run_$name.log" || { status=1; tail -n 5 "$build/run_$name.log"; }
  elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
  echo "run $run took $(( elapsed / 10 )).$(( elapsed % 10 )) s"
done
exit $status
