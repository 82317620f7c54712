#!/usr/bin/env bash
# Workload activity for the power target
set -euo pipefail

if [[ $# -ne 1 ]]; then
  echo "usage: activity.sh WORK_DIR" >&2
  exit 2
fi
work=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$work"
pin=()
if [[ -n ${PIN_CPUS:-} ]]; then
  pin=(taskset -c "$PIN_CPUS")
fi

# List the RTL, the PLL and SRAM models, the bench and the window recorder
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
{
  ls rtl/common/*.sv rtl/partition/*.sv
  ls rtl/spine/*.sv | grep -v '/dm_pll\.sv$'
  echo views/pll/dm_pll_model.sv
  ls views/sram/*.sv
  echo tb/dm_tb.sv
  echo scripts/targets/dm_power_tb.sv
} > "$work/sources.f.new"
for file in $(cat "$work/sources.f.new") "$cell_models"; do
  [[ -f $file ]] || { echo "FAIL missing source $file"; exit 1; }
done
if ! cmp -s "$work/sources.f.new" "$work/sources.f"; then
  mv "$work/sources.f.new" "$work/sources.f"
else
  rm "$work/sources.f.new"
fi

# Build the bench with SAIF recording, again when a source changes
binary="$work/verilator/dm_power_tb"
if [[ ! -x $binary ]] || [[ -n $(find $(cat "$work/sources.f") "$cell_models" "$work/sources.f" -newer "$binary") ]]; then
  echo "Building the bench with activity recording"
  start=$SECONDS
  "${pin[@]}" verilator --binary --timing --trace-saif --top-module dm_power_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j "${THREADS:-3}" --Mdir "$work/verilator" -o dm_power_tb \
    -f "$work/sources.f" -v "$cell_models" > "$work/build.log" 2>&1 || {
      grep -E '%Error' "$work/build.log" | head -n 20
      echo "FAIL the bench does not build, see $work/build.log"
      exit 1
    }
  echo "Built in $((SECONDS - start)) s"
fi

# Run the workload once for its windows
echo "Running the workload for its windows"
"${pin[@]}" "$binary" +test=workload > "$work/workload.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$work/workload.log"; then
  tail -n 5 "$work/workload.log"
  echo "FAIL the workload run did not pass, see $work/workload.log"
  exit 1
fi
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/workload.log")
  [[ -n $value ]] || { echo "FAIL the workload run printed no FIGURE $1" >&2; exit 1; }
  echo "$value"
}
full_start=$(figure full_start_ns)
full_end=$(figure full_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
echo "Full load from $full_start to $full_end ns, idle from $idle_start to $idle_end ns"

# Record each window in a run of its own, which ends with the window
rm -f "$work/windows.new"
for window in full idle; do
  start_var=${window}_start
  end_var=${window}_end
  rm -f "$work/$window.saif"
  "${pin[@]}" "$binary" +test=workload +window_start_ns=${!start_var} +window_end_ns=${!end_var} \
    +activity_file="$work/$window.saif" > "$work/${window}_run.log" 2>&1
  [[ -s $work/$window.saif ]] || { echo "FAIL no activity recorded for the $window window"; exit 1; }
  echo "$window ${!start_var} ${!end_var}" >> "$work/windows.new"
  echo "Recorded the $window window in $work/$window.saif"
done
mv "$work/windows.new" "$work/windows"
