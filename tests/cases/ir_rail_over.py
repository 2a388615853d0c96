#!/usr/bin/env python3
"""Copy a sign-off folder's drop reports with one rail's worst drop set to a given value.

Bad input of make grade-ir-rails-bad (tests/grade_checks.mk). The per-net reports of both rails
(ir/NET.log and ir/NET.voltage.csv) are copied to OUTPUT_DIR/ir. In the copy of --net, the instance
with the largest drop gets a voltage whose drop from the supply is --millivolts, and the log's
worst-case and percentage lines are set to agree (three digits, as the log writes them), so the copy
stays a consistent report.

usage: ir_rail_over.py SIGNOFF_DIR OUTPUT_DIR --net VSS --millivolts 7.92
"""
import argparse
import csv
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir")
parser.add_argument("output_dir")
parser.add_argument("--net", default="VSS")
parser.add_argument("--millivolts", type=float, required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--nominal-mv", type=float, default=700.0)
args = parser.parse_args()

ir_dir = os.path.join(args.output_dir, "ir")
shutil.rmtree(args.output_dir, ignore_errors=True)
os.makedirs(ir_dir)
for net in args.nets:
    for suffix in (".log", ".voltage.csv"):
        shutil.copy(os.path.join(args.signoff_dir, "ir", net + suffix), ir_dir)

log_path = os.path.join(ir_dir, f"{args.net}.log")
with open(log_path) as handle:
    text = handle.read()
supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
if not supply:
    raise SystemExit(f"{log_path} lacks the supply line")
supply = float(supply.group(1))

# WORST INSTANCE SET
csv_path = os.path.join(ir_dir, f"{args.net}.voltage.csv")
with open(csv_path, newline="") as handle:
    rows = list(csv.reader(handle))
worst = max(range(1, len(rows)), key=lambda i: abs(supply - float(rows[i][5])))
sign = 1.0 if supply == 0.0 else -1.0
rows[worst][5] = f"{supply + sign * args.millivolts / 1000.0:.6f}"
with open(csv_path, "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(rows)

# LOG SET TO AGREE
for label, value in (("Worstcase IR drop", f"{args.millivolts / 1000.0:.2e}"),
                     ("Percentage drop", f"{args.millivolts / args.nominal_mv * 100.0:.2f}")):
    match = re.search(rf"^({label}\s*:\s*)(\S+)", text, re.M)
    if not match:
        raise SystemExit(f"{log_path} lacks the line '{label}'")
    text = text[:match.start(2)] + value + text[match.end(2):]
with open(log_path, "w") as handle:
    handle.write(text)
print(f"{csv_path}: {rows[worst][0]} set to a drop of {args.millivolts:.3f} mV")
