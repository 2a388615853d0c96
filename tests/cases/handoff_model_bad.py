#!/usr/bin/env python3
import re
import sys

# Timing model with the setup arcs of scan_in[0], the clock-to-output arcs of egr_active and the
# shortest clock tree path of tck taken out.
source, target = sys.argv[1:3]
text = open(source).read()
removed = 0
for pin, kind in (("scan_in[0]", "setup_rising"), ("egr_active", "rising_edge"), ("tck", "min_clock_tree_path")):
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start)
    body = text[start:end]
    groups = re.findall(r"\n      timing\(\) \{\n.*?\n      \}", body, re.S)
    kept = [group for group in groups if f"timing_type : {kind};" not in group]
    removed += len(groups) - len(kept)
    for group in groups:
        if group not in kept:
            body = body.replace(group, "", 1)
    text = text[:start] + body + text[end:]
if removed < 3:
    raise SystemExit(f"only {removed} timing groups found to take out")
open(target, "w").write(text)
print(f"took {removed} timing groups out of {source}")
