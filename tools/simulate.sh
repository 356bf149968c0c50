#!/bin/sh
# Four-state simulation of a file list

set -e
top=$1
list=$2
threads=${SIM_THREADS:-2}

# Run in zero delay from an unknown state
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads"
