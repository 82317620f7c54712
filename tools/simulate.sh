#!/bin/bash
# Four-state simulation for the project's own checks
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: simulate.sh TOP SOURCES LIBRARIES [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
sources=$2
libraries=$3
shift 3

# Take the sources in order, and from the library files only the modules that the sources use
arguments=(--top "$top" --timescale 1ns/1ps -nospecify --threads "${THREADS:-1}")
while read -r file; do
  [ -n "$file" ] && arguments+=("$file")
done < "$sources"
while read -r file; do
  [ -n "$file" ] && arguments+=(-v "$file")
done < "$libraries"

# Start the design from all ones or all zeros where asked (START_STATE=ones or zeros), in two states
#   START_SCOPES lists instances that start so while the rest of the design starts unknown, in four states.
#   Without it the whole design (START_MODULE, its top) starts so.
case "${START_STATE:-unknown}" in
  unknown) ;;
  ones) arguments+=(--two-state=1) ;;
  zeros) arguments+=(--two-state=0) ;;
  *) echo "simulate.sh: unknown START_STATE ${START_STATE}" >&2; exit 2 ;;
esac
if [ "${START_STATE:-unknown}" != unknown ]; then
  if [ -n "${START_SCOPES:-}" ]; then
    read -r -a scopes <<< "$START_SCOPES"
    for scope in "${scopes[@]}"; do
      arguments+=(--two-state-scope "$scope")
    done
  else
    arguments+=(--two-state-module "${START_MODULE:?START_MODULE names the design}")
  fi
fi

# Pin to the given CPU list where jobs run side by side
pin=()
if [ -n "${PIN_CPUS:-}" ]; then
  pin=(taskset -c "$PIN_CPUS")
fi

exec "${pin[@]}" poppy sim "${arguments[@]}" "$@"
