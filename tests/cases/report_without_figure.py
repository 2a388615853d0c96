#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("output")
parser.add_argument("--figure", default="power_mw")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)

# The figure goes from the report's list and from the check that measured it.
removed = 0
if args.figure in report.get("figures", {}):
    del report["figures"][args.figure]
    removed += 1
for check in report.get("checks", {}).values():
    if isinstance(check, dict) and args.figure in check.get("figures", {}):
        del check["figures"][args.figure]
        removed += 1
if not removed:
    raise SystemExit(f"{args.report} has no figure {args.figure}")

with open(args.output, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"{args.output}: figure {args.figure} removed")
