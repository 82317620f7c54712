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

# Start the design from all ones where asked (START_STATE=ones, START_MODULE=the design's top), in two states
case "${START_STATE:-unknown}" in
  unknown) ;;
  ones) arguments+=(--two-state=1 --two-state-module "${START_MODULE:?START_MODULE names the design}") ;;
  *) echo "simulate.sh: unknown START_STATE ${START_STATE}" >&2; exit 2 ;;
esac

# Pin to the given CPU list where jobs run side by side
pin=()
if [ -n "${PIN_CPUS:-}" ]; then
  pin=(taskset -c "$PIN_CPUS")
fi

exec "${pin[@]}" poppy sim "${arguments[@]}" "$@"
