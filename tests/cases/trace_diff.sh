#!/bin/bash
set -euo pipefail
patch_file=${1:?give a patch of rtl/ and a work folder}
work=${2:?give a patch of rtl/ and a work folder}
platform_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# SOURCES
rm -rf "$work"
mkdir -p "$work/original" "$work/mutant"
cp -r rtl "$work/original/rtl"
cp -r rtl "$work/mutant/rtl"
patch -s -d "$work/mutant" -p1 < "$patch_file"
if diff -rq "$work/original/rtl" "$work/mutant/rtl" > /dev/null; then
  echo "trace diff: $patch_file changed nothing"
  exit 1
fi

python3 - "$work" <<'PYTHON'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
for side in ("original", "mutant"):
    with open(f"{work}/{side}/files.f", "w") as out:
        for name in design["files"]:
            out.write(f"{work}/{side}/{name}\n")
        for name in ("rtl/models/fakeram_256x64.v", "rtl/models/fakeregfile_128x64.v"):
            out.write(f"{work}/{side}/{name}\n")
        for name in design["bench"]["files"]:
            out.write(name + "\n")
        out.write("tests/cases/output_trace.sv\n")
with open(f"{work}/runs.txt", "w") as out:
    for run in design["bench"]["plusargs"]:
        out.write(run + "\n")
PYTHON

cells=()
for library in "$platform_dir"/verilog/stdcell/asap7sc7p5t_*.v; do
  cells+=(-v "$library")
done

# RUNS
differ=0
number=0
while read -r run; do
  number=$((number + 1))
  for side in original mutant; do
    # shellcheck disable=SC2086
    if ! bash tools/sim_netlist.sh srob_tb,output_trace -f "$work/$side/files.f" "${cells[@]}" $run \
        +trace_file="$work/$side/trace_$number.txt" > "$work/$side/run_$number.log" 2>&1; then
      echo "run $number ($run), $side: the run failed, log in $work/$side/run_$number.log"
      differ=1
    fi
  done
  samples=$(grep -c '^S ' "$work/original/trace_$number.txt" || true)
  if [ "$samples" -lt 1000 ]; then
    echo "run $number ($run): only $samples samples traced"
    differ=1
    continue
  fi
  first=$(cmp "$work/original/trace_$number.txt" "$work/mutant/trace_$number.txt" 2>&1 | head -1 || true)
  if [ -n "$first" ]; then
    line=$(diff "$work/original/trace_$number.txt" "$work/mutant/trace_$number.txt" | grep -m 1 '^[<>]' || true)
    echo "run $number ($run): traces differ, first at: ${line:0:60}"
    differ=1
  else
    changes=$(grep -c '^C ' "$work/original/trace_$number.txt" || true)
    echo "run $number ($run): $samples samples and $changes output changes, identical"
  fi
done < "$work/runs.txt"

if [ $differ -ne 0 ]; then
  echo "trace diff: DIFFERENT"
  exit 1
fi
echo "trace diff: IDENTICAL over $number runs"
