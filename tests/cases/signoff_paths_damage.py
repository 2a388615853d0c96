import os
import re
import shutil
import sys

run_dir, out_dir = sys.argv[1:3]
cases = ("missing", "truncated", "dropped")


def copy(case):
    target = os.path.join(out_dir, case)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    shutil.copy(os.path.join(run_dir, "report.json"), target)
    for mode in sorted(os.listdir(os.path.join(run_dir, "timing"))):
        for corner in sorted(os.listdir(os.path.join(run_dir, "timing", mode))):
            folder = os.path.join(target, "timing", mode, corner)
            os.makedirs(folder)
            for check in ("setup", "hold"):
                source = os.path.join(run_dir, "timing", mode, corner, f"{check}.rpt")
                if os.path.isfile(source):
                    shutil.copy(source, folder)
    return target


def blocks(path):
    with open(path) as report:
        text = report.read()
    starts = [match.start() for match in re.finditer(r"^Startpoint:", text, re.M)]
    return text, starts


# MISSING: one mode and corner without its hold report
target = copy("missing")
os.remove(os.path.join(target, "timing", "bist", "TT", "hold.rpt"))

# TRUNCATED: the report ends inside its third path, before the data arrival time
target = copy("truncated")
path = os.path.join(target, "timing", "capture", "FF", "setup.rpt")
text, starts = blocks(path)
middle = starts[2] + text[starts[2]:].index("data arrival time") // 2
with open(path, "w") as report:
    report.write(text[:text.rindex("\n", 0, middle) + 1])

# DROPPED: the worst path left out, so the report no longer agrees with report.json
target = copy("dropped")
path = os.path.join(target, "timing", "func", "SS", "setup.rpt")
text, starts = blocks(path)
pieces = [text[start:end] for start, end in zip(starts, starts[1:] + [len(text)])]
slacks = [float(re.search(r"(-?\d+\.\d+)\s+slack \(", piece).group(1)) for piece in pieces]
worst = slacks.index(min(slacks))
with open(path, "w") as report:
    report.write(text[:starts[0]] + "".join(piece for number, piece in enumerate(pieces) if number != worst))
print(f"signoff_paths_damage: wrote {', '.join(cases)} in {out_dir}")
