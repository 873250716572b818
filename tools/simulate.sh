#!/usr/bin/env bash
# ----------------------------------------------------------------------
# simulate.sh  Four-state simulation of a testbench
# ----------------------------------------------------------------------
# Usage: simulate.sh rtl|netlist TOP FILE_LIST [PLUSARG...]
# The exit code is the simulator's: 1 on $error, $fatal or a failed
# assertion.
set -euo pipefail

kind=$1
top=$2
list=$3
shift 3

threads=${SIM_THREADS:-4}
options=(--top "$top" --timescale 1ns/1ps --seed 1 --threads "$threads" --build-threads "$threads")

# The specify blocks of the cell models hold only zero delays and zero
# limits, so a netlist runs without them.
if [[ $kind == netlist ]]; then
    options+=(-nospecify)
fi

exec poppy sim -f "$list" "${options[@]}" "$@"
