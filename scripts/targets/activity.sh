#!/usr/bin/env bash
# Workload activity of the routed netlists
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
fail() {
  echo "FAIL $*"
  exit 1
}
for name in TOP_NETLIST PARTITION_NETLIST LIB_FILES MACRO_MASTERS; do
  [[ -n ${!name:-} ]] || fail "setting $name is missing"
done
for file in "$TOP_NETLIST" "$PARTITION_NETLIST" $LIB_FILES; do
  [[ -s $file ]] || fail "missing input $file"
done

# Write zero-delay models of the cells that the netlists use, keeping the old file when they are unchanged
models="$work/cells.v"
echo "Writing cell models from the typical Liberty"
python3 scripts/targets/cell_models.py --output "$models.new" --netlists "$PARTITION_NETLIST" "$TOP_NETLIST" \
  --macros $MACRO_MASTERS --liberty $LIB_FILES > "$work/cell_models.log" || { tail -n 3 "$work/cell_models.log"; exit 1; }
if cmp -s "$models.new" "$models"; then
  rm "$models.new"
else
  mv "$models.new" "$models"
fi

# Put the routed partition into u_partition0 and leave the other copies as RTL, as sign-off's top does
#   The routed partition takes a name of its own so that the RTL partition can stand beside it.
echo "Linking the routed partition into u_partition0"
sed '0,/^module dm_partition (/s//module dm_partition_gates (/' "$PARTITION_NETLIST" > "$work/partition.v.new"
sed 's/^\( *\)dm_partition u_partition0 (/\1dm_partition_gates u_partition0 (/' "$TOP_NETLIST" > "$work/top.v.new"
grep -q '^module dm_partition_gates (' "$work/partition.v.new" || fail "no module dm_partition in $PARTITION_NETLIST"
grep -q '^ *dm_partition_gates u_partition0 (' "$work/top.v.new" || fail "no instance u_partition0 in $TOP_NETLIST"
for level in partition top; do
  if cmp -s "$work/$level.v.new" "$work/$level.v"; then
    rm "$work/$level.v.new"
  else
    mv "$work/$level.v.new" "$work/$level.v"
  fi
done

# List the partition RTL, the PLL and SRAM models, both netlists and the bench
{
  ls rtl/common/*.sv rtl/partition/*.sv
  echo views/pll/dm_pll_model.sv
  ls views/sram/*.sv
  echo "$work/partition.v"
  echo "$work/top.v"
  echo "${BENCH_FILE:-tb/dm_tb.sv}"
  echo scripts/targets/dm_power_tb.sv
} > "$work/sources.f"
for file in $(cat "$work/sources.f"); do
  [[ -f $file ]] || fail "missing source $file"
done

# Build the bench with activity recording, again when a source or an option changes
#   SAIF needs --trace-underscore, or the netlists' generated net names are left out.
options=(--binary --timing --trace-saif --trace-underscore --top-module dm_power_tb -Wno-fatal -Wno-lint -Wno-style
  --timescale 1ns/1ps --x-initial unique --x-assign unique --output-split-cfuncs 1000
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
binary="$work/verilator/dm_power_tb"
{ sha256sum $(cat "$work/sources.f") "$models"; echo "${options[*]}"; } > "$work/bench.stamp.new"
if [[ ! -x $binary ]] || ! cmp -s "$work/bench.stamp.new" "$work/bench.stamp"; then
  echo "Building the gate-level bench (several minutes)"
  start=$SECONDS
  rm -f "$work/bench.stamp"
  "${pin[@]}" verilator "${options[@]}" -j "${THREADS:-3}" --Mdir "$work/verilator" -o dm_power_tb \
    -f "$work/sources.f" -v "$models" > "$work/build.log" 2>&1 || {
      grep -E '%Error' "$work/build.log" | head -n 20
      fail "the bench does not build, see $work/build.log"
    }
  mv "$work/bench.stamp.new" "$work/bench.stamp"
  echo "Built in $((SECONDS - start)) s"
else
  rm "$work/bench.stamp.new"
  echo "The gate-level bench is up to date"
fi

# Run the workload once for its windows, with the bench's options such as its clock period
plusargs=(${BENCH_PLUSARGS:-})
echo "Running the workload for its windows ${plusargs[*]}"
"${pin[@]}" "$binary" +test=workload +verilator+rand+reset+2 "${plusargs[@]}" > "$work/workload.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$work/workload.log"; then
  tail -n 5 "$work/workload.log"
  fail "the workload run on the routed netlists did not pass, see $work/workload.log"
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
  saif="$work/$window.saif"
  rm -f "$saif"
  echo "Recording the $window window"
  "${pin[@]}" "$binary" +test=workload +verilator+rand+reset+2 "${plusargs[@]}" +window_start_ns=${!start_var} \
    +window_end_ns=${!end_var} +activity_file="$saif" > "$work/${window}_run.log" 2>&1 || true
  grep -q "^power bench: recording from ${!start_var} ns" "$work/${window}_run.log" \
    || fail "the $window run did not start recording at ${!start_var} ns, see $work/${window}_run.log"
  grep -q "^power bench: window ends at ${!end_var} ns" "$work/${window}_run.log" \
    || fail "the $window run did not reach the window's end at ${!end_var} ns, see $work/${window}_run.log"
  [[ -s $saif ]] || fail "no activity recorded for the $window window"

  # Write the window's length as the file's duration
  #   The simulator writes the whole run's length, while it counts toggles and high time only over the window.
  grep -q '^(TIMESCALE 1ps)$' "$saif" || fail "$saif does not count in 1 ps steps"
  grep -q '^(DURATION [0-9]*)$' "$saif" || fail "$saif has no duration"
  length=$(awk -v start="${!start_var}" -v end="${!end_var}" 'BEGIN { printf "%d", (end - start) * 1000 + 0.5 }')
  [[ $length -gt 0 ]] || fail "the $window window is empty"
  sed -i "0,/^(DURATION [0-9]*)$/s//(DURATION $length)/" "$saif"
  echo "$window ${!start_var} ${!end_var}" >> "$work/windows.new"
  echo "Recorded the $window window, $length ps, in $saif"
done
mv "$work/windows.new" "$work/windows"
