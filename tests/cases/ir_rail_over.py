#!/usr/bin/env python3
import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir")
parser.add_argument("output_dir")
parser.add_argument("--net", default="VSS")
parser.add_argument("--percent", type=float, required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()

ir_dir = os.path.join(args.output_dir, "ir")
shutil.rmtree(args.output_dir, ignore_errors=True)
os.makedirs(ir_dir)
for net in args.nets:
    shutil.copy(os.path.join(args.signoff_dir, "ir", f"{net}.log"), ir_dir)

# DROP SET
# The worst-case drop in volts is scaled with the percentage, so the copy stays consistent.
path = os.path.join(ir_dir, f"{args.net}.log")
with open(path) as handle:
    text = handle.read()
percent = re.search(r"^(Percentage drop\s*:\s*)(\S+)(\s*%)", text, re.M)
worst = re.search(r"^(Worstcase IR drop\s*:\s*)(\S+)(\s*V)", text, re.M)
if not percent or not worst:
    raise SystemExit(f"{path} lacks the percentage or worst-case line")
scale = args.percent / float(percent.group(2))
text = text[:worst.start(2)] + f"{float(worst.group(2)) * scale:.2e}" + text[worst.end(2):]
percent = re.search(r"^(Percentage drop\s*:\s*)(\S+)(\s*%)", text, re.M)
text = text[:percent.start(2)] + f"{args.percent:.2f}" + text[percent.end(2):]
with open(path, "w") as handle:
    handle.write(text)
print(f"{path}: drop set to {args.percent:.2f} %")
