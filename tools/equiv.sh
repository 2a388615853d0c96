#!/bin/bash
set -euo pipefail

out_dir=$1
netlist=$2
shift 2
rtl=()
for file in "$@"; do
  case $file in */models/*) ;; *) rtl+=("$(realpath "$file")") ;; esac
done

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$out_dir/in"
work=$(realpath "$out_dir")
rm -rf "$work/in"/* "$work"/report.json "$work"/eqcheck.log

libs=()
for flavour in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -1)")
  done
done
for macro in $FLOW_MACROS; do
  libs+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# REFERENCE
gatesyn ref --top "$FLOW_TOP" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# scan_out becomes an inner wire, and cells without logic pins (taps) go.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import os, re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = text[header_end:]
body = re.sub(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body)
body = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$", "", body, flags=re.M)
if os.environ.get("EQUIV_PLANT_FAULT") == "1":
    # deliberate fault for the negative run: the first boundary-cell inverter becomes a buffer
    body, count = re.subn(r"\bINVx[0-9]+_ASAP7_75t_R(\s+\S*u_wbr\S*u_inverter)", r"BUFx2_ASAP7_75t_R\1", body, count=1)
    if count != 1:
        sys.exit("no boundary-cell inverter found to plant the fault in")
open(sys.argv[2], "w").write(header + body)
PYTHON

if [ -d "$FLOW_SYNTH_DIR/stages" ]; then
  cp -r "$FLOW_SYNTH_DIR/stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

# JOB
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $FLOW_TOP
verilog_design2_top: $FLOW_TOP
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_axi, tck]
control_rule: off
constants: {scan_en: 0}
report_json: report.json
log_file: eqcheck.log
budget_wall_s: ${EQUIV_BUDGET_S:-3600}
threads: ${THREADS:-8}
$hints
YAML

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
case $status in
  0) echo "equivalence: proved" ;;
  1)
    # Exit 1 counts as a proved difference only with the checker's own verdict line beside it.
    if grep -q "Verdict: NOT-EQUIVALENT" run.log; then
      echo "equivalence: NOT EQUIVALENT"
      exit 1
    fi
    echo "equivalence: exit 1 without a verdict, counted as a failure of the job"
    exit 3 ;;
  2) echo "equivalence: no answer, counted as a failure"; exit 2 ;;
  *) echo "equivalence: the checker refused or could not run (exit $status)"; exit $status ;;
esac
