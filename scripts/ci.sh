#!/usr/bin/env bash
# Checks on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Count one finished step from its exit status
record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name: PASS ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($seconds s), last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log"
  fi
}

# Run one named step in the foreground and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" > "$out/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# Run a sign-off command and require a verdict that fails nothing
signoff_step() {
  signoff "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# Check that every tool is installed
step tools bash -c 'for tool in signoff make python3 klayout openroad verilator $(sed -n "s/^REQUIRED_TOOLS *= *//p" tools/tools.mk); do command -v $tool || { echo "missing: $tool"; exit 1; }; done'

# Rebuild the PLL views, which the top's run compares with the committed ones
step pll_views make pll-views

# Start the bench and mutants of both levels in the background
declare -A background
declare -A checks=([dm_partition]=lock,design,bench,coverage,mutants [vitoria_dm]=lock,design,rebuilt,bench,coverage,mutants)
for level in dm_partition vitoria_dm; do
  echo "=== function_$level: signoff run signoff/$level.toml --only ${checks[$level]} (background)"
  signoff_step run signoff/$level.toml --only "${checks[$level]}" --out "$out/signoff_function_$level" \
    > "$out/function_$level.log" 2>&1 &
  background[function_$level]=$!
done
started=$SECONDS

# Check the reference model against its own cases
step model env PYTHONPATH=model python3 -m dm_model selftest --cases tests/cases

# Check the packer's take delay, then drive the worst-case latency at the ports on the RTL at both periods
step latency_worst make latency-take-delay latency-worst

# Place the partition and hold it to its constraints, floorplan and scan targets, then prove it equal to the RTL
step flow_partition make ci-partition

# Simulate scan shift through the placed chains, and reset from an unknown state
step scan_shift make scan-shift-partition SCAN_SHIFT_STAGE=5_place
step reset_xcheck make reset-xcheck
step reset_length make reset-length

# Run the own mutant tests on the RTL, and on each fault, which its bench must catch
step mutant_tests make mutant-tests

# Judge the placed partition's spares, and see the check fail with a group removed
step spares_partition make spares-partition spares-fault SPARES_STAGE=5_place

# Place the top
step flow_top make top-place partition-abstract

# Run the early sign-off checks of both levels on the placed layouts
step early_partition signoff_step run signoff/dm_partition.toml --early build/partition/5_place.def
step early_top signoff_step run signoff/vitoria_dm.toml --early build/top/5_place.def

# Collect the bench and mutant runs
for name in "${!background[@]}"; do
  wait "${background[$name]}"
  record "$name" $? $((SECONDS - started))
done

echo
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
