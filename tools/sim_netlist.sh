#!/bin/bash
# Arguments: the bench's top modules separated by commas, then sources and plusargs.
set -euo pipefail
tops=$1
shift
top_options=()
for top in ${tops//,/ }; do
  top_options+=(--top "$top")
done
threads=${SIM_THREADS:-4}
exec poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps -nospecify "$@" "${top_options[@]}"
