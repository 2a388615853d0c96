#!/usr/bin/env python3
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("output")
parser.add_argument("--item", default="port_skew/func/SS/clk_core")
parser.add_argument("--reference-ps", type=float, required=True)
parser.add_argument("--move-ps", type=float, default=11.0)
parser.add_argument("--remove", action="store_true")
parser.add_argument("--garble", action="store_true")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)
items = report["checks"]["clocks"]["items"]
matches = [item for item in items if item["name"] == args.item]
if len(matches) != 1:
    raise SystemExit(f"{args.report} has {len(matches)} items named {args.item}")
item = matches[0]

# REMOVED ITEM
if args.remove:
    items.remove(item)
    print(f"{args.output}: {args.item} removed")

# GARBLED TEXT
# The mean is written as another tool might word it.
elif args.garble:
    if "mean " not in item["text"]:
        raise SystemExit(f"{args.item} reads '{item['text']}', with no mean")
    item["text"] = item["text"].replace("mean ", "average ")
    print(f"{args.output}: {args.item} reads '{item['text']}'")

# MOVED MEAN
# The mean goes further from the reference, so the copy is at least the move away from it whichever
# side the report lies on.
else:
    found = re.search(r"mean ([-+0-9.eE]+);", item["text"])
    if not found:
        raise SystemExit(f"{args.item} reads '{item['text']}', with no mean")
    mean_ps = float(found.group(1)) * 1000.0
    step = args.move_ps if mean_ps >= args.reference_ps else -args.move_ps
    moved = f"mean {(mean_ps + step) / 1000.0:.4f};"
    item["text"] = item["text"][:found.start()] + moved + item["text"][found.end():]
    mode, corner, clock = args.item.split("/")[1:4]
    figure = f"clock_arrival_{clock}_{mode}_{corner}_ns"
    for figures in (report.get("figures", {}), report["checks"]["clocks"].get("figures", {})):
        if figure in figures:
            if isinstance(figures[figure], dict):
                figures[figure]["value"] += step / 1000.0
            else:
                figures[figure] += step / 1000.0
    print(f"{args.output}: {args.item} mean {mean_ps:.1f} ps moved {step:+.1f} ps")

with open(args.output, "w") as handle:
    json.dump(report, handle, indent=1)
