import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture", "bist", "tap")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
SHOWN_STAGES = 3
# The reports print four decimals and report.json five significant digits.
AGREEMENT = 0.00006

# PIPELINE STAGES BY REGISTER NAME
# The first pattern that matches names the stage. Ports and test structures come first.
STAGES = [
    (r"ing_", "ingress pin"),
    (r"egr_", "egress pin"),
    (r"dev_", "device port pin"),
    (r"axi_", "AXI pin"),
    (r"scan_(in|out)\[", "scan chain port"),
    (r"scan_(en|mode)$", "scan control pin"),
    (r"(tck|tms|tdi|tdo|trst_n)$", "TAP pin"),
    (r"(clk_core|clk_axi)$", "clock pin"),
    (r"rst_(core|axi)_n$", "reset pin"),
    (r"scan_lockup", "scan lockup latch"),
    (r"u_\w+\.u_wbr_\w+(\[\d+\])?\.", "boundary cell (WBR)"),
    (r"u_tap\.", "TAP"),
    (r"u_wrapper_control\.u_wbr_clock_gate", "boundary cell clock gate"),
    (r"u_wrapper_control\.", "wrapper control (WIR, WBY, serial access)"),
    (r"u_mbist\.", "BIST"),
    (r"u_(core|axi)_reset_sync\.", "reset synchronizer"),
    (r"u_ingress\.(skid_|u_skid_gate)", "ingress skid buffer"),
    (r"u_ingress\.", "ingress decode and slot write"),
    (r"u_header_ram_\d", "header macro, read at R0"),
    (r"u_slot_table\.", "slot table, head-ready select at R0"),
    (r"u_release\.(entries_free|alloc_conflict)", "R0 reservation"),
    (r"u_release\.r1_", "R1 register (header)"),
    (r"u_release\.r2_", "R2 register (filter bank read)"),
    (r"u_filter_ram_\d", "filter bank, read at R2"),
    (r"u_release\.r3_|u_filter\.(r3_|lookup_)", "R3 register (filter compare, hit and way)"),
    (r"u_release\.r4_", "R4 register (table compare and decision)"),
    (r"u_pending_table\.g_entry", "pending table entry, written at R4"),
    (r"u_pending_table\.", "pending table acknowledge and commit scheduling"),
    (r"u_release\.r5_", "R5 register (payload read)"),
    (r"u_payload_ram_\d", "payload macro, read at R5 and written at R7"),
    (r"u_release\.(r6_|merge_data|u_merge_gate)", "R6 register (egress load or merge)"),
    (r"u_release\.r7_", "R7 register (merge write)"),
    (r"u_filter\.", "filter notice and clear read-modify-write"),
    (r"u_device_port\.", "device port credits and handshakes"),
    (r"u_egress\.credits", "egress credit counter"),
    (r"u_egress\.u_line_gate", "egress register clock gate"),
    (r"u_egress\.", "egress register"),
    (r"u_csr\.count", "CSR counters"),
    (r"u_csr\.core_read_value", "CSR read value, core to AXI crossing"),
    (r"u_csr\.(error_|clear_|freeze|control_)", "CSR control and error status"),
    (r"u_csr\.", "AXI slave"),
]
SCAN_PINS = {"SI": "scan chain shift path", "SE": "scan enable"}


def fail(message):
    print(f"signoff_paths: {message}", file=sys.stderr)
    sys.exit(1)


def stage_of(point, pin):
    if pin in SCAN_PINS:
        return SCAN_PINS[pin]
    for pattern, stage in STAGES:
        if re.match(pattern, point):
            return stage
    return None


def unit_of(point, is_port):
    if is_port:
        return "port"
    return re.split(r"[./]", point)[0]


# REPORT PARSING
def columns_of(header):
    ends = [match.end() for match in re.finditer(r"\S+", header)]
    if header.split() != ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
        return None
    return ends


def read_row(line, ends):
    fields = [line[start:end].strip() for start, end in zip([0] + ends[:4], ends[:5])]
    rest = line[ends[4]:].strip()
    edge = ""
    if rest[:1] in ("^", "v") and rest[1:2] == " ":
        edge, rest = rest[0], rest[2:].strip()
    numbers = []
    for field in fields[2:5]:
        if field and not re.fullmatch(r"-?\d+(\.\d+)?", field):
            return None
        numbers.append(float(field) if field else None)
    if numbers[2] is None:
        return None
    return {"slew": numbers[0], "delay": numbers[1], "time": numbers[2], "edge": edge, "text": rest, "line": line}


def read_paths(path, expected_type):
    with open(path) as report:
        lines = report.read().splitlines()
    blocks = []
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            blocks.append(number)
    if not blocks:
        fail(f"{path}: no path in the report")
    paths = []
    for index, first in enumerate(blocks):
        last = blocks[index + 1] if index + 1 < len(blocks) else len(lines)
        paths.append(read_path(lines[first:last], f"{path} path {index + 1}", expected_type))
    return paths


def read_path(lines, where, expected_type):
    head = " ".join(line.strip() for line in lines[:8])
    found = re.match(r"Startpoint: (\S+)\s*(\(([^)]*)\))?\s*Endpoint: (\S+)\s*(\(([^)]*)\))?\s*"
                     r"Path Group: (.+?) Path Type: (\w+)", head)
    if not found:
        fail(f"{where}: no startpoint, endpoint, group and type")
    start, start_kind, end, end_kind, group, path_type = found.group(1, 3, 4, 6, 7, 8)
    if path_type != expected_type:
        fail(f"{where}: path type {path_type}, not {expected_type}")
    header = next((number for number, line in enumerate(lines) if line.startswith("Fanout")), None)
    if header is None:
        fail(f"{where}: no table header")
    ends = columns_of(lines[header])
    if ends is None:
        fail(f"{where}: table columns not as expected: {lines[header].strip()}")

    rows, summary = [], {}
    section = "arrival"
    for line in lines[header + 2:]:
        if not line.strip() or line.startswith("---"):
            continue
        row = read_row(line, ends)
        if row is None:
            fail(f"{where}: line not read: {line.strip()}")
        text = row["text"]
        if text in ("data arrival time", "data required time"):
            summary.setdefault(text, row["time"])
            if text == "data arrival time":
                section = "required"
            continue
        found = re.fullmatch(r"slack \((MET|VIOLATED)\)", text)
        if found:
            summary["slack"] = row["time"]
            break
        if section == "arrival":
            rows.append(row)
    for item in ("data arrival time", "data required time", "slack"):
        if item not in summary:
            fail(f"{where}: no {item} (report cut short?)")
    margin = summary["data required time"] - summary["data arrival time"]
    if expected_type == "min":
        margin = -margin
    if abs(margin - summary["slack"]) > 0.00015:
        fail(f"{where}: slack {summary['slack']} does not follow from arrival and required time")

    first = next((number for number, row in enumerate(rows) if row["text"] == "input external delay"), None)
    if first is None:
        first = next((number for number, row in enumerate(rows) if row["text"].startswith(start + "/")), None)
    if first is None:
        fail(f"{where}: the data path start at {start} is not in the path")
    last = len(rows) - 1
    end_text = rows[last]["text"] if rows else ""
    if not (end_text.startswith(end + "/") or end_text.startswith(end + " ")):
        fail(f"{where}: the path does not end at {end}")
    pin = end_text.split()[0].split("/")[-1] if "/" in end_text.split()[0] else ""
    return {
        "start": start, "start_kind": start_kind or "", "end": end, "end_kind": end_kind or "", "end_pin": pin,
        "group": group, "rows": rows[first:], "arrival": summary["data arrival time"],
        "required": summary["data required time"], "slack": summary["slack"],
    }


def clock_of(kind, role):
    found = re.search(r"clocked by (\S+)", kind)
    return f"{role} by {found.group(1)}" if found else f"no {role[:-2]} clock"


def describe(point, kind, pin=""):
    stage = stage_of(point, pin)
    if stage is None:
        fail(f"no pipeline stage for {point}: add its register name to the stage table")
    return f"unit {unit_of(point, 'port' in kind)}, {stage}"


# EXCERPT
def excerpt(path, width=100):
    rows = path["rows"]
    middle = sorted(range(1, len(rows) - 1), key=lambda number: -(rows[number]["delay"] or 0))[:SHOWN_STAGES]
    shown = sorted({0, len(rows) - 1, *middle})
    lines = []
    previous = -1
    for number in shown:
        if number > previous + 1:
            lines.append(f"{'':>10} {'':>9}   ... {number - previous - 1} more")
        row = rows[number]
        delay = f"{row['delay']:.4f}" if row["delay"] is not None else ""
        lines.append(f"{delay:>10} {row['time']:>9.4f} {row['edge'] or ' '} {row['text'][:width]}")
        previous = number
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode from a sign-off run")
    parser.add_argument("run_dir")
    parser.add_argument("output")
    parser.add_argument("--title", default="", help="one line on the run and the layout")
    options = parser.parse_args()

    report_file = os.path.join(options.run_dir, "report.json")
    if not os.path.isfile(report_file):
        fail(f"no report.json in {options.run_dir}")
    try:
        with open(report_file) as stream:
            report = json.load(stream)
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_file}: no slack check read ({error})")

    worst = {}
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            for check, path_type in CHECKS:
                file = os.path.join(options.run_dir, "timing", mode, corner, f"{check}.rpt")
                if not os.path.isfile(file):
                    fail(f"missing report {file}")
                paths = read_paths(file, path_type)
                path = min(paths, key=lambda candidate: candidate["slack"])
                figures = []
                for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
                    if name not in items:
                        fail(f"{report_file}: no item {name}")
                    found = re.match(r"(-?\d+(\.\d+)?(e-?\d+)?) ns", items[name]["text"])
                    if not found:
                        fail(f"{report_file}: {name} not read: {items[name]['text']}")
                    figures.append(float(found.group(1)))
                if abs(min(figures) - path["slack"]) > AGREEMENT:
                    fail(f"{file}: worst slack {path['slack']:.4f} ns, but report.json gives {min(figures):.5f} ns "
                         f"for {mode} {corner} {check}")
                path["corner"] = corner
                table[(mode, check, corner)] = path["slack"]
                if (mode, check) not in worst or path["slack"] < worst[(mode, check)]["slack"]:
                    worst[(mode, check)] = path

    out = []
    verdict = report.get("verdict", "unknown")
    checks_run = ", ".join(sorted(report.get("checks", {})))
    out.append("Worst setup and hold paths of srob per mode, from the reports of one sign-off run")
    out.append(f"Generated by scripts/signoff_paths.py from {os.path.normpath(options.run_dir)}.")
    if options.title:
        out.append(options.title)
    out.append(f"Sign-off {report.get('version', '?')}, verdict {verdict}, checks run: {checks_run}.")
    for name, digest in sorted(report.get("inputs", {}).items()):
        if name.endswith(".def"):
            out.append(f"Layout read: {name}, sha256 {digest}.")
    out.append("Slacks and times in ns. Each path is the worst in the timing reports of its mode, at the corner")
    out.append("where it is worst, and its slack agrees with report.json. The unit is the first level of the")
    out.append("instance name and the stage comes from the table of register names in the script. Each path")
    out.append(f"shows its start, its {SHOWN_STAGES} largest stage delays and its end.")
    out.append("")
    out.append(f"{'mode':<9}{'setup SS':>10}{'TT':>9}{'FF':>9}{'hold SS':>11}{'TT':>9}{'FF':>9}")
    for mode in MODES:
        setup = "".join(f"{table[(mode, 'setup', corner)]:>9.4f}" for corner in CORNERS)
        hold = "".join(f"{table[(mode, 'hold', corner)]:>9.4f}" for corner in CORNERS)
        out.append(f"{mode:<9} {setup}  {hold}")
    for mode in MODES:
        for check, _ in CHECKS:
            path = worst[(mode, check)]
            out.append("")
            out.append(f"{mode} {check}, worst at {path['corner']}: slack {path['slack']:+.4f} "
                       f"(arrival {path['arrival']:.4f}, required {path['required']:.4f}), path group {path['group']}")
            out.append(f"  start  {path['start']}, {clock_of(path['start_kind'], 'launched')}")
            out.append(f"         {describe(path['start'], path['start_kind'])}")
            end = path["end"] + ("/" + path["end_pin"] if path["end_pin"] else "")
            out.append(f"  end    {end}, {clock_of(path['end_kind'], 'captured')}")
            out.append(f"         {describe(path['end'], path['end_kind'], path['end_pin'])}")
            out.append(f"  {'delay':>8} {'time':>9}")
            out.extend("  " + line for line in excerpt(path))
    with open(options.output, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"signoff_paths: wrote {options.output}")


main()
