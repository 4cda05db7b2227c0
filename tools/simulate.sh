#!/bin/bash
# Usage: tools/simulate.sh TOP FILE_LIST [gates] [+PLUSARG...]
# poppy runs in four states, so every register starts at x. A netlist runs with its cells' specify blocks off.
set -euo pipefail
top=$1 list=$2
shift 2
options=(--threads "${SIM_THREADS:-4}" --timescale 1ns/10ps --seed 1)
if [[ ${1:-} == gates ]]; then
  options+=(-nospecify)
  shift
fi
exec poppy sim "${options[@]}" -f "$list" --top "$top" "$@"
