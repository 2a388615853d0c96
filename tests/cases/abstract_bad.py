#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--pin", default="axi_araddr[0]")
parser.add_argument("--move", type=float, default=0.048)
parser.add_argument("--obs-layer", default="M3")
args = parser.parse_args()

with open(args.lef) as handle:
    lines = handle.read().splitlines()
size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
if size is None:
    raise SystemExit(f"{args.lef} has no SIZE")
width, height = float(size[1]), float(size[3])
rect = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$")


def rewrite(number, values):
    match = rect.match(lines[number])
    lines[number] = match.group(1) + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values) \
        + match.group(6)


# MOVED PIN
# A pin on the north or south edge moves along x, one on the east or west edge along y.
inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words == ["PIN", args.pin]:
        inside = True
    elif words == ["END", args.pin]:
        inside = False
    elif inside and rect.match(line):
        x0, y0, x1, y1 = (float(value) for value in rect.match(line).group(2, 3, 4, 5))
        if min(y0, y1) <= 0 or max(y0, y1) >= height:
            rewrite(number, (x0 + args.move, y0, x1 + args.move, y1))
        else:
            rewrite(number, (x0, y0 + args.move, x1, y1 + args.move))
        moved += 1
if not moved:
    raise SystemExit(f"{args.lef} has no rectangle of pin {args.pin}")

# WIDER OBSTRUCTION
# The layer's rectangle that stops short of the east edge grows east by the same step, into the
# opening beside the keep-out.
in_obs = False
layer = None
candidates = []
for number, line in enumerate(lines):
    words = line.replace(";", " ;").split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and layer == args.obs_layer and rect.match(line):
        values = [float(value) for value in rect.match(line).group(2, 3, 4, 5)]
        if max(values[0], values[2]) < width:
            candidates.append((number, values))
if not candidates:
    raise SystemExit(f"{args.lef} has no {args.obs_layer} obstruction short of the east edge")
number, (x0, y0, x1, y1) = max(candidates, key=lambda candidate: max(candidate[1][0], candidate[1][2]))
rewrite(number, (x0, y0, x1 + args.move, y1))

with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{args.output}: pin {args.pin} moved {args.move} um, {args.obs_layer} obstruction at line {number + 1} "
      f"widened {args.move} um")
