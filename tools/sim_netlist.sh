#!/bin/bash
# Arguments: the bench's top modules separated by commas, then sources and plusargs.
# With SIM_SDF set (scope=file), the netlist runs on the delays of that SDF file, with timing checks,
# in place of the cell models' specify blocks being ignored. With SIM_TCHK_REPORT set as well, every
# timing-check violation is written to that file (instance, check, time).
set -euo pipefail
tops=$1
shift
top_options=()
for top in ${tops//,/ }; do
  top_options+=(--top "$top")
done
threads=${SIM_THREADS:-4}
delay_options=(-nospecify)
if [ -n "${SIM_SDF:-}" ]; then
  delay_options=(-sdf "max:$SIM_SDF")
  if [ -n "${SIM_TCHK_REPORT:-}" ]; then
    rm -f "$SIM_TCHK_REPORT"
    delay_options+=(-tchk_report "$SIM_TCHK_REPORT")
  fi
fi
exec poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps "${delay_options[@]}" "$@" "${top_options[@]}"
