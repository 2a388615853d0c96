#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
INTERFACE = ROOT / "doc" / "interface.rst"

# Clock periods of the 900 MHz releases. The command line sets them for another grade: the core
# period gives the BIST wait, the STIL at-speed period and the clock named in the comments.
CORE_PERIOD_NS = 1.111
SHIFT_PERIOD_NS = 10.0
TCK_PERIOD_NS = 20.0
TCK_HZ = 50_000_000
RUNTEST_MARGIN_TCK = 16
LFSR_TAPS = 0xB400
PATTERN_SEED = 0xACE1
FLUSH_SEED = 0x1D2C


class Disagreement(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Disagreement(message)


def whole_picoseconds(text):
    # A period in ns of a whole number of picoseconds, for the command line
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError("not a number: %s" % text)
    if not (value > 0 and abs(value * 1000 - round(value * 1000)) < 1e-6):
        raise argparse.ArgumentTypeError("not a period of whole picoseconds in ns: %s" % text)
    return value


def megahertz(period_ns):
    # Frequency of a period as the comments give it: 1.111 ns is 900 MHz, 1.0 ns 1000 MHz
    return "%.0f MHz" % (1000 / period_ns)


# READING THE RTL
def rtl_text(name):
    return (RTL / name).read_text()


def localparams(text, width):
    found = {}
    for match in re.finditer(r"localparam logic \[%d:0\]\s+(\w+)\s*=\s*%d'([bdh])([0-9A-Fa-f_]+);" % (width - 1, width), text):
        name, base, digits = match.groups()
        found[name] = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
    return found


def read_tap():
    text = rtl_text("srob_tap.sv")
    codes = localparams(text, 4)
    instructions = {name: codes[name] for name in ("IDCODE", "WIR_ACCESS", "WDR_ACCESS", "MBIST_CTRL", "MBIST_STATUS")}
    idcode = localparams(text, 32)["IDCODE_VALUE"]
    width = re.search(r"logic \[(\d+):0\]\s+instruction_shift;", text)
    need(width, "srob_tap.sv: no instruction_shift register")
    ir_length = int(width.group(1)) + 1
    capture = re.search(r"state == CAPTURE_IR\) begin\s+instruction_shift <= %d'b([01]+);" % ir_length, text)
    need(capture, "srob_tap.sv: no Capture-IR value")

    # Each register shifts in at the top of its own length.
    lengths = {}
    shift = text[text.index("end else if (shift_dr) begin"):]
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS"):
        match = re.search(r"\b%s:\s+data_shift <= \{(?:(\d+)'b0, )?tdi, data_shift\[(\d+)(?::1)?\]\};" % name, shift)
        need(match, "srob_tap.sv: no shift of %s" % name)
        lengths[name] = int(match.group(2)) + 1
        need(int(match.group(1) or 0) + lengths[name] == 32, "srob_tap.sv: shift of %s is not 32 bits wide" % name)
    return {
        "ir_length": ir_length,
        "capture_ir": int(capture.group(1), 2),
        "instructions": instructions,
        "idcode": idcode,
        "lengths": lengths,
    }


def read_wrapper():
    text = rtl_text("srob_wrapper_control.sv")
    codes = localparams(text, 3)
    width = re.search(r"logic \[(\d+):0\]\s+wir_shift;", text)
    need(width, "srob_wrapper_control.sv: no WIR shift register")
    need(re.search(r"logic\s+wby;", text), "srob_wrapper_control.sv: WBY is not one flop")
    return {"wir_length": int(width.group(1)) + 1, "codes": codes}


SEGMENTS = (("srob_ingress.sv", "u_ingress"), ("srob_device_port.sv", "u_device_port"), ("srob_egress.sv", "u_egress"))


def read_boundary_register():
    top = rtl_text("srob.sv")
    for wiring in (r"ingress_si = scan_mode \? scan_in\[0\] : wsi;", r"device_si = scan_mode \? scan_in\[1\] : ingress_so;",
                   r"egress_si = scan_mode \? scan_in\[2\] : device_so;", r"\.wbr_so\s+\(wso\)"):
        need(re.search(wiring, top), "srob.sv: the boundary register segments are not joined as expected (%s)" % wiring)

    cells = []
    for file_name, instance in SEGMENTS:
        text = rtl_text(file_name)
        loop = None
        pattern = re.compile(r"for \(genvar i = 0; i < (\d+); i\+\+\) begin : (u_wbr_\w+)|srob_boundary_cell (\w+) \((.*?)\);", re.S)
        for match in pattern.finditer(text):
            if match.group(1):
                loop = (int(match.group(1)), match.group(2))
                continue
            name, body = match.group(3), match.group(4)
            ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)", body))
            direction = {"wbr_se_in": "in", "wbr_se_out": "out"}.get(ports.get("se", "").strip())
            need(direction, "%s: cell %s has no boundary scan enable" % (file_name, name))
            clock = ports["clk"].strip()
            if name == "u_wbr":
                need(loop, "%s: cell u_wbr outside a generate loop" % file_name)
                count, block = loop
                loop = None
                for index in range(count):
                    cells.append({"port": block[len("u_wbr_"):], "index": index, "width": count,
                                  "dir": direction, "clock": clock,
                                  "instance": "%s.%s[%d].u_wbr.u_cell" % (instance, block, index)})
            else:
                need(name.startswith("u_wbr_"), "%s: boundary cell %s is not named u_wbr_PORT" % (file_name, name))
                cells.append({"port": name[len("u_wbr_"):], "index": None, "width": 1, "dir": direction,
                              "clock": clock, "instance": "%s.%s.u_cell" % (instance, name)})

    # Outputs that the raw core reset gates at the pin
    gated = set()
    for file_name, _ in SEGMENTS:
        gated.update(re.findall(r"assign (\w+) = \w+ & rst_pin_n;", rtl_text(file_name)))
    for cell in cells:
        cell["name"] = cell["port"] if cell["index"] is None else "%s[%d]" % (cell["port"], cell["index"])
        cell["gated"] = cell["port"] in gated
    return cells


def read_mbist():
    text = rtl_text("srob_mbist.sv")
    elements = {int(index): fields.replace("_", "") for index, fields in
                re.findall(r"4'd(\d+):\s+element_fields = 9'b([01_]+);", text)}
    default = re.search(r"default:\s+element_fields = 9'b([01_]+);", text)
    need(elements and default, "srob_mbist.sv: no element table")
    march_last = localparams(text, 4)["LAST_MARCH_ELEMENT"]
    last = localparams(text, 4)["LAST_ELEMENT"]
    need(re.search(r"assign last_address = element_all \? 8'd255 : 8'd127;", text), "srob_mbist.sv: word counts changed")
    need(re.search(r"DRAIN: begin\s+drain_count <= drain_count - 2'd1;", text), "srob_mbist.sv: drain changed")

    # Two cycles an address, 256 words where the single-port macros take part, else 128
    def cycles(final):
        total = 0
        for index in range(final + 1):
            fields = elements.get(index, default.group(1).replace("_", ""))
            total += 2 * (256 if fields[3] == "1" else 128)
        return total

    top = rtl_text("srob.sv")
    need("assign mbist_status = {mbist_fail_flags, mbist_fail, mbist_done};" in top,
         "srob.sv: MBIST status bits are not {flags, fail, done}")
    macros = {}
    for _, name, port, index in re.findall(
            r"srob_ram_(1r1w_128x64|sp_256x64) (\w+) \((?:[^;]*?)\.rd_data\s+\((rf|sp)_rd_data\[(\d+)\]\)", top, re.S):
        number = int(index) + (10 if port == "sp" else 0)
        macros[number] = name
    need(sorted(macros) == list(range(14)), "srob.sv: macros are not numbered 0 to 13")
    return {"march_cycles": cycles(march_last), "mask_cycles": cycles(last), "macros": macros}


# READING THE INTERFACE NOTE
def list_tables(text):
    # (caption, heading above the table, rows)
    tables = []
    heading = ""
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"[-~=]{3,}", lines[number + 1]) and line.strip():
            heading = line.strip()
        match = re.match(r"\.\. list-table::\s*(.*)", line)
        if not match:
            continue
        rows = []
        for body in lines[number + 1:]:
            if body and not body.startswith(" "):
                break
            item = re.match(r"   (\*)? +- ?(.*)", body)
            if item and body.lstrip().startswith(("* -", "- ")):
                if item.group(1):
                    rows.append([item.group(2).strip()])
                else:
                    rows[-1].append(item.group(2).strip())
            elif rows and body.strip() and not body.strip().startswith(":"):
                rows[-1][-1] += " " + body.strip()
        tables.append((match.group(1).strip(), heading, rows))
    return tables


def plain(cell):
    return cell.replace("``", "").strip()


def release_idcode(tables, release, hint=""):
    rows = next((rows for caption, _, rows in tables if caption == "Identification by release"), None)
    need(rows, "interface note: no table Identification by release")
    header = [plain(cell) for cell in rows[0]]
    need("release" in header and "IDCODE" in header,
         "interface note: Identification by release has no release and IDCODE columns")
    found = [row for row in rows[1:] if plain(row[header.index("release")]) == release]
    need(len(found) == 1, "interface note: release %s is not in Identification by release (%s)%s"
         % (release, ", ".join(plain(row[header.index("release")]) for row in rows[1:]), hint))
    value = re.fullmatch(r"0x([0-9A-Fa-f_]+)", plain(found[0][header.index("IDCODE")]))
    need(value, "interface note: IDCODE of release %s not understood: %s" % (release, found[0][header.index("IDCODE")]))
    return int(value.group(1).replace("_", ""), 16)


# note_release is the row of Identification by release that gives the IDCODE: that of the release
# itself, or of the release whose values a grade reads (release 1.3, the 1 GHz grade, reads 1.2's).
def read_interface(path, release, note_release=None):
    text = Path(path).read_text()
    tables = list_tables(text)
    captioned = {caption: rows[1:] for caption, _, rows in tables if caption}

    instructions = {}
    lengths = {}
    for code, name, register in captioned["TAP instructions"]:
        name = plain(name).split()[0]
        if name == "BYPASS":
            need(plain(code).startswith("1111"), "interface note: BYPASS is not 1111")
            instructions[name] = 0b1111
        else:
            instructions[name] = int(plain(code), 2)
        bits = re.search(r"(\d+) bits?", register)
        if bits:
            lengths[name] = int(bits.group(1))
    wby = re.search(r"WBY \((\d+) bit\)", " ".join(" ".join(row) for row in captioned["TAP instructions"]))
    need(wby, "interface note: no WBY length")

    wrapper = {}
    for code, name, _ in captioned["Wrapper instructions"]:
        if re.fullmatch(r"[01]{3}", plain(code)):
            wrapper[plain(name).split()[0]] = int(plain(code), 2)

    flat = re.sub(r"\s+", " ", text)
    ir = re.search(r"with a (\d+)-bit instruction register\. Capture-IR loads ``([01]+)``", flat)
    need(ir, "interface note: no instruction register length")

    ports = []
    for _, heading, rows in tables:
        if heading.split(" (")[0] in ("Ingress", "Egress", "Device port") and rows and plain(rows[0][0]) == "port":
            for port, direction, _ in rows[1:]:
                match = re.fullmatch(r"(\w+)(?:\[(\d+):0\])?", plain(port))
                ports.append((match.group(1), int(match.group(2) or 0) + 1, direction))

    order = re.search(r"in this order from ``tdi``:(.*?)\. It", flat)
    need(order, "interface note: no boundary register order")
    groups = [item.strip() for item in order.group(1).split(",")]

    macros = re.search(r"Macro numbers: 0 to 7 payload, 8 and 9 header, 10 to 13 filter banks 0 to 3\.", flat)
    need(macros, "interface note: macro numbering changed")
    mbist_ctrl = "bit 0 run, bit 1 mask pass enable" in flat
    status = "bit 0 done, bit 1 fail, ``[15:2]`` fail of macros 0 to 13" in flat
    need(mbist_ctrl and status, "interface note: MBIST register fields changed")
    return {
        "ir_length": int(ir.group(1)),
        "capture_ir": int(ir.group(2), 2),
        "instructions": instructions,
        "lengths": lengths,
        "idcode": release_idcode(tables, note_release or release,
                                 "" if note_release else "; a grade that reads another release's values names its row in --note-release"),
        "release": release if note_release in (None, release) else "%s, read as release %s" % (release, note_release),
        "wby_length": int(wby.group(1)),
        "wrapper": wrapper,
        "ports": ports,
        "order": groups,
    }


def check_against_interface(tap, wrapper, cells, note):
    need(tap["ir_length"] == note["ir_length"],
         "instruction register: RTL %d bits, interface note %d" % (tap["ir_length"], note["ir_length"]))
    need(tap["capture_ir"] == note["capture_ir"],
         "Capture-IR: RTL %s, interface note %s" % (bin(tap["capture_ir"]), bin(note["capture_ir"])))
    for name, code in tap["instructions"].items():
        need(note["instructions"].get(name) == code,
             "instruction %s: RTL %s, interface note %s" % (name, format(code, "04b"),
                                                           format(note["instructions"].get(name, 0), "04b")))
    need(set(note["instructions"]) == set(tap["instructions"]) | {"BYPASS"},
         "instructions of the interface note: %s" % sorted(note["instructions"]))
    need(tap["idcode"] == note["idcode"],
         "IDCODE: RTL %08X, interface note %08X (release %s)" % (tap["idcode"], note["idcode"], note["release"]))
    need(tap["idcode"] & 1, "IDCODE bit 0 must be 1")
    for name, length in tap["lengths"].items():
        need(note["lengths"].get(name) == length,
             "%s register: RTL %d bits, interface note %s" % (name, length, note["lengths"].get(name)))
    need(note["lengths"].get("WIR_ACCESS") == wrapper["wir_length"],
         "WIR: RTL %d bits, interface note %s" % (wrapper["wir_length"], note["lengths"].get("WIR_ACCESS")))
    need(note["lengths"].get("BYPASS") == 1, "BYPASS register is not one bit in the interface note")
    need(note["wby_length"] == 1, "WBY is one flop in the RTL, %d bits in the interface note" % note["wby_length"])
    for name, code in wrapper["codes"].items():
        need(note["wrapper"].get(name) == code,
             "wrapper instruction %s: RTL %s, interface note %s" % (name, format(code, "03b"), note["wrapper"].get(name)))
    need(set(note["wrapper"]) == set(wrapper["codes"]), "wrapper instructions of the interface note: %s" % sorted(note["wrapper"]))

    # every bit of every port in the port tables has one cell, with the right direction
    by_port = {}
    for cell in cells:
        by_port.setdefault(cell["port"], []).append(cell)
    for port, width, direction in note["ports"]:
        found = by_port.pop(port, [])
        need(len(found) == width, "port %s: %d bits in the interface note, %d boundary cells" % (port, width, len(found)))
        need(all(cell["dir"] == direction for cell in found), "port %s: cells are not %s cells" % (port, direction))
    need(not by_port, "boundary cells of ports not in the interface note: %s" % sorted(by_port))

    # order from tdi, group by group
    position = 0
    for group in note["order"]:
        match = re.fullmatch(r"``(\w+)(?:\[0\]`` to ``\[(\d+)\])?``", group)
        if match:
            port = match.group(1)
            run = [cell for cell in cells[position:] if cell["port"] == port]
            width = len(run)
            need([cell["port"] for cell in cells[position:position + width]] == [port] * width,
                 "boundary register: %s is not at cell %d" % (port, position))
            if match.group(2):
                need(width == int(match.group(2)) + 1, "boundary register: %s length" % port)
            need(all(cell["index"] in (None, offset) for offset, cell in enumerate(cells[position:position + width])),
                 "boundary register: %s is not in ascending bit order" % port)
            position += width
            continue
        match = re.fullmatch(r"the device (inputs|outputs)", group)
        need(match, "interface note: boundary register item not understood: %s" % group)
        direction = "in" if match.group(1) == "inputs" else "out"
        wanted = {port for port, _, port_dir in note["ports"] if port.startswith("dev_") and port_dir == direction}
        count = sum(width for port, width, _ in note["ports"] if port in wanted)
        run = cells[position:position + count]
        need({cell["port"] for cell in run} == wanted and len(run) == count,
             "boundary register: the device %s do not follow at cell %d" % (match.group(1), position))
        position += count
    need(position == len(cells), "boundary register: %d cells ordered, %d cells in the RTL" % (position, len(cells)))


# SVF WRITING
def hex_value(value, length):
    digits = format(value, "0%dX" % ((length + 3) // 4))
    if len(digits) <= 64:
        return digits
    lines = [digits[max(0, end - 64):end] for end in range(len(digits), 0, -64)][::-1]
    return "\n    ".join(lines)


def scan(command, length, tdi, tdo=None, mask=None):
    fields = ["%s %d TDI (%s)" % (command, length, hex_value(tdi, length))]
    if tdo is not None:
        fields.append("TDO (%s)" % hex_value(tdo, length))
        fields.append("MASK (%s)" % hex_value((1 << length) - 1 if mask is None else mask, length))
    return "\n  ".join(fields) + ";"


class Procedure:
    def __init__(self, name, purpose):
        self.name = name
        self.lines = ["! Generated by scripts/tap_procedures.py from the RTL and the interface note. Do not edit.",
                      "! %s" % purpose]
        self.dr_scans = 0

    def comment(self, text):
        self.lines.append("")
        self.lines.extend("! " + line for line in text.split("\n"))

    def add(self, text):
        if text.startswith("SDR"):
            self.dr_scans += 1
        self.lines.append(text)

    def reset(self):
        self.add("FREQUENCY %.1E HZ;" % TCK_HZ)
        self.add("TRST ON;")
        self.add("TRST OFF;")
        self.add("STATE RESET;")
        self.add("ENDIR IDLE;")
        self.add("ENDDR IDLE;")
        self.add("STATE IDLE;")

    def text(self):
        return "\n".join(self.lines) + "\n"


def lfsr_bits(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        state = (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)
    return bits


def to_value(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def instruction(procedure, tap, name, code=None):
    code = tap["instructions"][name] if code is None else code
    length = tap["ir_length"]
    procedure.add(scan("SIR", length, code, tap["capture_ir"]))


def write_idcode(tap):
    procedure = Procedure("idcode", "IDCODE after a TAP reset and after the instruction is loaded again.")
    procedure.reset()
    procedure.comment("IDCODE is the instruction after reset.")
    procedure.add(scan("SDR", 32, 0, tap["idcode"]))
    procedure.comment("IDCODE %s loaded through Shift-IR" % format(tap["instructions"]["IDCODE"], "04b"))
    instruction(procedure, tap, "IDCODE")
    procedure.add(scan("SDR", 32, 0, tap["idcode"]))
    return procedure


def write_bypass(tap):
    procedure = Procedure("bypass", "BYPASS for 1111 and every unused code: the pattern comes back one bit late.")
    procedure.reset()
    pattern = 0x5AC3_96E1
    used = set(tap["instructions"].values())
    for code in [0b1111] + [code for code in range(1 << tap["ir_length"]) if code not in used and code != 0b1111]:
        procedure.comment("code %s" % format(code, "04b"))
        instruction(procedure, tap, None, code)
        procedure.add(scan("SDR", 33, pattern, pattern << 1))
    return procedure


WIR_FILES = {"WS_BYPASS": "wir_ws_bypass", "WS_EXTEST": "wir_ws_extest",
             "WP_EXTEST": "wir_wp_extest", "WP_INTEST": "wir_wp_intest"}


def write_wir(tap, wrapper, cells, name):
    code = wrapper["codes"][name]
    length = wrapper["wir_length"]
    reset_code = wrapper["codes"]["WS_BYPASS"]
    procedure = Procedure(WIR_FILES[name], "WIR load of %s (%s), read back, and a check of the data register it selects."
                          % (name, format(code, "03b")))
    procedure.reset()
    procedure.comment("WIR_ACCESS, then %s into the WIR. The TAP reset left WS_BYPASS." % name)
    instruction(procedure, tap, "WIR_ACCESS")
    procedure.add(scan("SDR", length, code, reset_code))
    procedure.add(scan("SDR", length, code, code))
    procedure.comment("WDR_ACCESS")
    instruction(procedure, tap, "WDR_ACCESS")
    pattern = 0xA5
    if name == "WS_EXTEST":
        wbr = len(cells)
        procedure.comment("The WBR is the data register: 8 bits come out after %d shifts.\n"
                          "rst_core_n must be low for this access." % wbr)
        procedure.add(scan("SDR", wbr + 8, pattern, pattern << wbr, 0xFF << wbr))
    else:
        procedure.comment("WBY is the data register: the pattern comes back one bit late.")
        procedure.add(scan("SDR", 9, pattern, pattern << 1))
    procedure.comment("The WIR keeps %s, and WDR_ACCESS stays selected in Run-Test/Idle." % name)
    return procedure


# WS_EXTEST
# Capture in WS_EXTEST with the core held in reset, for each output cell
CAPTURE_IN_RESET = {
    "ing_ready": "0", "dev_inv_valid": "0", "dev_inv_tag": "0", "dev_ack_ready": "0",
    "dev_ntc_credit": "0", "egr_valid": "0", "egr_active": "0",
    "dev_inv_addr": "x",
    "egr_addr": "hold", "egr_be": "hold", "egr_data": "hold",
}


def capture_rules(cells):
    for cell in cells:
        if cell["dir"] == "in":
            cell["capture"] = "pin"
            continue
        rule = CAPTURE_IN_RESET.get(cell["port"])
        need(rule, "no capture rule for output cell %s" % cell["name"])
        # Only cells on the egress line clock hold, because its gate stays shut in capture.
        need((rule == "hold") == (cell["clock"] == "line_clk"),
             "capture rule of %s does not match its clock %s" % (cell["name"], cell["clock"]))
        cell["capture"] = rule


def write_ws_extest(tap, wrapper, cells):
    count = len(cells)
    capture_rules(cells)
    procedure = Procedure("ws_extest", "WS_EXTEST serial access of the %d-cell wrapper boundary register." % count)
    procedure.comment("Hold rst_core_n low and run clk_core at %s for the whole file.\n" % megahertz(CORE_PERIOD_NS) +
                      "Before each scan of the WBR, drive the input pins as ws_extest_pins.txt gives\n"
                      "for that DR scan. Output pins show the shifted cells once the scan ends.")
    procedure.reset()
    procedure.comment("WS_EXTEST into the WIR, then WDR_ACCESS")
    instruction(procedure, tap, "WIR_ACCESS")
    procedure.add(scan("SDR", wrapper["wir_length"], wrapper["codes"]["WS_EXTEST"], wrapper["codes"]["WS_BYPASS"]))
    instruction(procedure, tap, "WDR_ACCESS")

    pattern = lfsr_bits(PATTERN_SEED, count)
    flush = lfsr_bits(FLUSH_SEED, count)
    inverse = [1 - bit for bit in pattern]

    # TDI bit i of a scan of the register length ends in the cell count-1-i from tdi.
    def cells_after(bits):
        return [bits[count - 1 - position] for position in range(count)]

    pins_file = ["# Generated by scripts/tap_procedures.py from the RTL and the interface note. Do not edit.",
                 "# Pins of the WS_EXTEST run, by WBR cell from tdi (0 is ing_valid).",
                 "# cell POSITION PIN DIRECTION CAPTURE",
                 "# drive DR_SCAN BITS: input pins before that DR scan of ws_extest.svf, '-' for output cells",
                 "# expect DR_SCAN BITS: output pins after that scan, '-' for input cells",
                 "svf ws_extest.svf"]
    for position, cell in enumerate(cells):
        pins_file.append("cell %d %s %s %s" % (position, cell["name"], cell["dir"], cell["capture"]))

    held = [None] * count
    scans = [
        ("first scan: input pins alternate from 0 at ing_valid, and the pattern goes in",
         [position % 2 for position in range(count)], pattern, []),
        ("second scan: input pins are the complement of what the first scan left in their cells,\n"
         "and the complement of the pattern goes in", None, inverse, []),
        ("third scan: input pins are again the complement of their cells. The first %d bits out\n"
         "are the capture, the next %d are the flush pattern shifted through every cell, and the\n"
         "pattern is left in the register" % (count, count), None, pattern, flush),
    ]
    for label, pins, shifted, leading in scans:
        if pins is None:
            pins = [1 - bit for bit in held]
        captured = []
        for position, cell in enumerate(cells):
            rule = cell["capture"]
            if rule == "pin":
                captured.append(pins[position])
            elif rule == "hold":
                captured.append(held[position])
            elif rule == "0":
                captured.append(0)
            else:
                captured.append(None)
        tdi_bits = leading + shifted
        length = len(tdi_bits)
        expected = [captured[count - 1 - bit] for bit in range(count)] + leading
        mask = [0 if bit is None else 1 for bit in expected]
        expected = [bit or 0 for bit in expected]
        procedure.comment(label)
        procedure.add(scan("SDR", length, to_value(tdi_bits), to_value(expected), to_value(mask)))
        held = cells_after(tdi_bits[-count:])
        drive = "".join(str(pins[position]) if cell["dir"] == "in" else "-" for position, cell in enumerate(cells))
        shown = "".join("-" if cell["dir"] == "in" else ("0" if cell["gated"] else str(held[position]))
                        for position, cell in enumerate(cells))
        pins_file.append("drive %d %s" % (procedure.dr_scans, drive))
        pins_file.append("expect %d %s" % (procedure.dr_scans, shown))
        procedure.add("RUNTEST 16 TCK;")

    procedure.comment("WS_BYPASS into the WIR, which reads back WS_EXTEST, and IDCODE")
    instruction(procedure, tap, "WIR_ACCESS")
    procedure.add(scan("SDR", wrapper["wir_length"], wrapper["codes"]["WS_BYPASS"], wrapper["codes"]["WS_EXTEST"]))
    instruction(procedure, tap, "IDCODE")
    return procedure, "\n".join(pins_file) + "\n"


def write_mbist(tap, mbist):
    core_cycles = mbist["mask_cycles"] + 8
    tck_cycles = math.ceil(core_cycles * CORE_PERIOD_NS * 1e-9 * TCK_HZ) + RUNTEST_MARGIN_TCK
    procedure = Procedure("mbist", "Memory BIST: March C- and the write-mask pass on all 14 macros, started and read through the TAP.")
    procedure.comment("The core must be out of reset and idle (egr_active high), with clk_core at %s.\n"
                      % megahertz(CORE_PERIOD_NS) +
                      "A core reset must follow this file.")
    procedure.reset()
    procedure.comment("MBIST_CTRL: run and mask pass enable. The register reads 00 before.")
    instruction(procedure, tap, "MBIST_CTRL")
    procedure.add(scan("SDR", 2, 0b11, 0b00))
    procedure.comment("The run takes %d core cycles with the mask pass (%d without) and about 8 more\n"
                      "for the synchronizers and the drain: %d tck at %d MHz with a margin of %d."
                      % (mbist["mask_cycles"], mbist["march_cycles"], tck_cycles, TCK_HZ // 1_000_000,
                         RUNTEST_MARGIN_TCK))
    instruction(procedure, tap, "MBIST_STATUS")
    procedure.add("RUNTEST %d TCK;" % tck_cycles)
    procedure.comment("done must be set")
    procedure.add(scan("SDR", 16, 0, 0b1, 0b1))
    names = ["bit %2d: macro %2d %s" % (2 + number, number, mbist["macros"][number]) for number in range(14)]
    procedure.comment("Read again, because bits of one read can be one tck apart. Every bit is checked:\n"
                      "bit  0: done, 1\nbit  1: fail, 0\n" + "\n".join(name + ", 0" for name in names))
    procedure.add(scan("SDR", 16, 0, 0b1))
    procedure.comment("Hand the macros back to the function. The register reads run and mask pass.")
    instruction(procedure, tap, "MBIST_CTRL")
    procedure.add(scan("SDR", 2, 0b00, 0b11))
    return procedure


def write_svf(out_dir, interface, release, note_release=None):
    tap = read_tap()
    wrapper = read_wrapper()
    cells = read_boundary_register()
    mbist = read_mbist()
    check_against_interface(tap, wrapper, cells, read_interface(interface, release, note_release))

    out_dir.mkdir(parents=True, exist_ok=True)
    procedures = [write_idcode(tap), write_bypass(tap)]
    procedures += [write_wir(tap, wrapper, cells, name) for name in WIR_FILES]
    extest, pins = write_ws_extest(tap, wrapper, cells)
    procedures += [extest, write_mbist(tap, mbist)]
    for procedure in procedures:
        (out_dir / (procedure.name + ".svf")).write_text(procedure.text())
    (out_dir / "ws_extest_pins.txt").write_text(pins)
    print("wrote %d SVF files and ws_extest_pins.txt to %s (release %s, RTL %s, WBR %d cells, IDCODE %08X, "
          "clk_core %g ns, tck %g ns)" % (len(procedures), out_dir, release, RTL, len(cells), tap["idcode"],
                                          CORE_PERIOD_NS, TCK_PERIOD_NS))


# SCAN PROCEDURE
def read_chain_list(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)", line)
        if header:
            chain, port_in, port_out, length = map(int, header.groups())
            need(chain == len(chains) and port_in == chain and port_out == chain,
                 "%s line %d: chain %d out of order" % (path, number, chain))
            chains.append({"length": length, "cells": [], "latches": 0})
        elif line.startswith("  ") and chains:
            if "(lockup latch" in line:
                chains[-1]["latches"] += 1
            else:
                chains[-1]["cells"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise Disagreement("%s line %d not understood: %s" % (path, number, line))
    for chain, entry in enumerate(chains):
        need(len(entry["cells"]) == entry["length"],
             "%s: chain %d gives length %d and names %d flops" % (path, chain, entry["length"], len(entry["cells"])))
    return chains


# The wrapper chains start with the four WBR segments, in boundary register order.
def check_wrapper_chains(chains, cells):
    cut = re.search(r"if \(i == (\d+)\) begin : g_cut", rtl_text("srob_egress.sv"))
    need(cut, "srob_egress.sv: no cut in the egr_data cells")
    names = [cell["name"] for cell in cells]
    segments = [0, names.index("dev_inv_credit"), names.index("egr_credit"),
                names.index("egr_data[%s]" % cut.group(1)), len(cells)]
    need([cell["instance"].split(".")[0] for cell in cells[segments[1] - 1:segments[1] + 1]] == ["u_ingress", "u_device_port"],
         "the device cells do not follow the ingress cells")
    for chain in range(4):
        wanted = [cell["instance"] for cell in cells[segments[chain]:segments[chain + 1]]]
        found = chains[chain]["cells"][:len(wanted)]
        for offset, (instance, listed) in enumerate(zip(wanted, found)):
            need(instance == listed, "chain %d flop %d is %s, the boundary register has %s there"
                 % (chain, offset, listed, instance))


def write_stil(chain_path, out_path):
    chains = read_chain_list(chain_path)
    cells = read_boundary_register()
    need(len(chains) == 16, "%s: %d chains, not 16" % (chain_path, len(chains)))
    check_wrapper_chains(chains, cells)

    inputs = ["clk_core", "clk_axi", "tck", "trst_n", "tms", "tdi", "rst_core_n", "rst_axi_n", "scan_mode", "scan_en"]
    scan_in = ['"scan_in[%d]"' % chain for chain in range(len(chains))]
    scan_out = ['"scan_out[%d]"' % chain for chain in range(len(chains))]
    half = SHIFT_PERIOD_NS / 2
    core_half = math.ceil(CORE_PERIOD_NS * 500) / 1000
    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        '  Title "srob scan procedures";',
        '  Source "Generated by scripts/tap_procedures.py from %s. Do not edit.";' % Path(chain_path).name,
        "}",
        "",
        "Signals {",
    ]
    lines += ["  %s In;" % name for name in inputs]
    lines += ["  %s In { ScanIn; }" % name for name in scan_in]
    lines += ["  %s Out { ScanOut; }" % name for name in scan_out]
    lines += [
        "}",
        "",
        "SignalGroups {",
        "  clocks = 'clk_core + clk_axi';",
        "  held = 'tck + trst_n + tms + tdi + rst_core_n + rst_axi_n + scan_mode';",
        "  si = '%s';" % " + ".join(scan_in),
        "  so = '%s';" % " + ".join(scan_out),
        "}",
        "",
        "Timing {",
        '  WaveformTable "shift" {',
        "    Period '%gns';" % SHIFT_PERIOD_NS,
        "    Waveforms {",
        "      clocks { 0P { '0ns' D; '%gns' D/U; } }" % half,
        "      held { 01 { '0ns' D/U; } }",
        "      scan_en { 01 { '0ns' D/U; } }",
        "      si { 01 { '0ns' D/U; } }",
        "      so { LHX { '%gns' L/H/X; } }" % (half - 1),
        "    }",
        "  }",
        '  WaveformTable "at_speed" {',
        "    Period '%gns';" % CORE_PERIOD_NS,
        "    Waveforms {",
        "      clocks { 0P { '0ns' D; '%gns' D/U; } }" % core_half,
        "      held { 01 { '0ns' D/U; } }",
        "      scan_en { 01 { '0ns' D/U; } }",
        "      si { 01 { '0ns' D/U; } }",
        "      so { X { '0ns' X; } }",
        "    }",
        "  }",
        "}",
        "",
        "ScanStructures {",
    ]
    for chain, entry in enumerate(chains):
        lines += [
            '  ScanChain "chain_%d" {' % chain,
            "    ScanLength %d;" % entry["length"],
            "    ScanIn %s;" % scan_in[chain],
            "    ScanOut %s;" % scan_out[chain],
            "    ScanMasterClock clk_core clk_axi;",
            "  }",
        ]
    lines += [
        "}",
        "",
        "MacroDefs {",
        '  "test_setup" {',
        '    W "shift";',
        "    V { clocks = 00; tck = 0; trst_n = 0; tms = 1; tdi = 0; rst_core_n = 1; rst_axi_n = 1;",
        "        scan_mode = 1; scan_en = 0; }",
        "  }",
        "}",
        "",
        "Procedures {",
        '  "load_unload" {',
        '    W "shift";',
        "    V { clocks = 00; scan_en = 1; }",
        "    Shift { V { clocks = PP; si = %s; so = %s; } }" % ("#" * len(chains), "#" * len(chains)),
        "  }",
        '  "capture" {',
        '    W "shift";',
        "    V { clocks = 00; scan_en = 0; }",
        '    W "at_speed";',
        "    V { clocks = P0; }",
        "    V { clocks = P0; }",
        '    W "shift";',
        "    V { clocks = 00; }",
        "  }",
        "}",
    ]
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text("\n".join(lines) + "\n")
    print("wrote %s: %d chains, %d flops, lengths %s" % (out_path, len(chains), sum(len(c["cells"]) for c in chains),
                                                          " ".join(str(c["length"]) for c in chains)))


def main():
    # The readers of the RTL take their files from the folder given, and the writers the periods given.
    global RTL, CORE_PERIOD_NS, SHIFT_PERIOD_NS, TCK_PERIOD_NS, TCK_HZ
    parser = argparse.ArgumentParser(description="TAP procedures as SVF, and the scan procedure as STIL")
    commands = parser.add_subparsers(dest="command", required=True)
    svf = commands.add_parser("svf", help="SVF files and the WS_EXTEST pin file")
    svf.add_argument("--interface", default=INTERFACE)
    svf.add_argument("--release", required=True, help="release whose IDCODE the interface note must give, e.g. 1.2")
    svf.add_argument("--note-release", help="row of the interface note's Identification by release to read the "
                     "IDCODE from, where a grade reads another release's values (1.2 for release 1.3); "
                     "default: the release")
    svf.add_argument("--rtl", type=Path, default=RTL)
    svf.add_argument("--core-period-ns", type=whole_picoseconds, default=CORE_PERIOD_NS,
                     help="clk_core period, for the BIST wait (default %(default)s)")
    svf.add_argument("--tck-period-ns", type=whole_picoseconds, default=TCK_PERIOD_NS,
                     help="tck period, for FREQUENCY and the BIST wait (default %(default)s)")
    svf.add_argument("out_dir", type=Path)
    stil = commands.add_parser("scan", help="STIL scan procedure from a chain list")
    stil.add_argument("--rtl", type=Path, default=RTL)
    stil.add_argument("--core-period-ns", type=whole_picoseconds, default=CORE_PERIOD_NS,
                      help="clk_core period of the at-speed frames (default %(default)s)")
    stil.add_argument("--shift-period-ns", type=whole_picoseconds, default=SHIFT_PERIOD_NS,
                      help="period of the shift frames (default %(default)s)")
    stil.add_argument("chains")
    stil.add_argument("out")
    arguments = parser.parse_args()
    RTL = arguments.rtl
    CORE_PERIOD_NS = arguments.core_period_ns
    if arguments.command == "svf":
        TCK_PERIOD_NS = arguments.tck_period_ns
        TCK_HZ = round(1e9 / TCK_PERIOD_NS)
        if float("%.1E" % TCK_HZ) != TCK_HZ:
            parser.error("a tck of %g ns is %d Hz, which FREQUENCY cannot give in two digits" % (TCK_PERIOD_NS, TCK_HZ))
    else:
        SHIFT_PERIOD_NS = arguments.shift_period_ns
        if SHIFT_PERIOD_NS / 2 <= 1:
            parser.error("a shift period of %g ns leaves no time to strobe scan_out 1 ns before the rising edge"
                         % SHIFT_PERIOD_NS)
    try:
        need((RTL / "srob_tap.sv").is_file(), "no RTL in %s (srob_tap.sv missing)" % RTL)
        if arguments.command == "svf":
            write_svf(arguments.out_dir, arguments.interface, arguments.release, arguments.note_release)
        else:
            write_stil(arguments.chains, arguments.out)
    except Disagreement as error:
        print("tap_procedures: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
