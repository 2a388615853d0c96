#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import deque
from pathlib import Path

NEXT = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = {"RESET", "IDLE", "DRPAUSE", "IRPAUSE"}


class SvfError(Exception):
    pass


def path_to(start, goal):
    seen = {start: []}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        if state == goal:
            return seen[state]
        for tms, following in enumerate(NEXT[state]):
            if following not in seen:
                seen[following] = seen[state] + [tms]
                queue.append(following)
    raise SvfError("no path from %s to %s" % (start, goal))


def statements(text):
    # Statements with the line each starts on. A comment runs from '!' or '//' to the end of its line.
    words = []
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        pieces = re.split(r"!|//", line, maxsplit=1)[0].split(";")
        for index, piece in enumerate(pieces):
            if piece.strip() and start is None:
                start = number
            words.extend(piece.split())
            if index < len(pieces) - 1 and words:
                yield start, words
                words = []
                start = None
    if words:
        raise SvfError("line %d: statement without ';'" % start)


# VECTOR LINES
#   file NAME
#   frequency HZ
#   sir|sdr ORDINAL LINE LENGTH IR       before the path to Shift; IR is the last SIR's TDI, -1 after a reset
#   end ORDINAL LINE                     once the scan has reached its end state
#   c TRST_N TMS TDI EXPECTED LINE BIT   one tck cycle; EXPECTED -1 is not compared, BIT -1 is outside a shift
# HIR, HDR, TIR and TDR must have length 0. PIO, PIOMAP and RUNTEST on SCK are refused.
class Converter:
    def __init__(self, out):
        self.out = out
        self.state = None
        self.trst = 1
        self.frequency = None
        self.end = {"SIR": "IDLE", "SDR": "IDLE"}
        self.run_state = "IDLE"
        self.run_end = "IDLE"
        self.last = {"SIR": {}, "SDR": {}}
        self.ordinal = {"SIR": 0, "SDR": 0}
        self.ir = -1
        self.line = 0

    def cycle(self, tms, tdi=0, expected=-1, bit=-1):
        self.out.append("c %d %d %d %d %d %d" % (self.trst, tms, tdi, expected, self.line, bit))
        if self.state is not None:
            self.state = NEXT[self.state][tms]

    def move(self, goal):
        if self.state is None:
            raise SvfError("the TAP state is unknown: start with TRST or STATE RESET")
        for tms in path_to(self.state, goal):
            self.cycle(tms)

    def file(self, path):
        self.out.append("file %s" % Path(path).name)
        self.state = None
        self.ordinal = {"SIR": 0, "SDR": 0}
        text = Path(path).read_text()
        try:
            for line, words in statements(text):
                self.line = line
                self.statement(words)
        except SvfError as error:
            raise SvfError("%s line %d: %s" % (path, self.line, error)) from None
        except (ValueError, IndexError, KeyError) as error:
            raise SvfError("%s line %d: not understood (%s)" % (path, self.line, error)) from None

    def statement(self, words):
        command = words[0].upper()
        arguments = [word.upper() for word in words[1:]]
        if command == "TRST":
            if arguments[0] not in ("ON", "OFF", "Z", "ABSENT"):
                raise SvfError("TRST %s" % arguments[0])
            # The pin changes with one tck cycle of tms high, so that it is seen whatever follows.
            self.trst = 0 if arguments[0] == "ON" else 1
            if self.trst == 0:
                self.state = "RESET"
                self.ir = -1
            self.cycle(1)
        elif command == "FREQUENCY":
            if not arguments:
                raise SvfError("FREQUENCY without a value is not supported")
            self.frequency = float(arguments[0])
            self.out.append("frequency %d" % round(self.frequency))
        elif command == "STATE":
            for goal in arguments:
                if goal not in NEXT:
                    raise SvfError("unknown state %s" % goal)
                if goal == "RESET":
                    for _ in range(5):
                        self.cycle(1)
                    self.state = "RESET"
                    self.ir = -1
                elif self.state is not None and goal in NEXT[self.state] and goal != self.state:
                    self.cycle(NEXT[self.state].index(goal))
                elif goal in STABLE:
                    self.move(goal)
                else:
                    raise SvfError("STATE %s is not next to %s" % (goal, self.state))
        elif command in ("ENDIR", "ENDDR"):
            if arguments[0] not in STABLE:
                raise SvfError("%s %s is not a stable state" % (command, arguments[0]))
            self.end["SIR" if command == "ENDIR" else "SDR"] = arguments[0]
        elif command in ("HIR", "HDR", "TIR", "TDR"):
            if int(arguments[0]) != 0:
                raise SvfError("%s of length %s: header and trailer bits are not supported" % (command, arguments[0]))
        elif command in ("SIR", "SDR"):
            self.scan(command, arguments)
        elif command == "RUNTEST":
            self.runtest(arguments)
        else:
            raise SvfError("command %s is not supported" % command)

    def scan(self, command, arguments):
        length = int(arguments[0])
        if length <= 0:
            raise SvfError("%s of length %d" % (command, length))
        given = {}
        text = " ".join(arguments[1:])
        for name, digits in re.findall(r"(TDI|TDO|MASK|SMASK)\s*\(([0-9A-F\s]*)\)", text):
            value = int(re.sub(r"\s", "", digits), 16)
            if value >> length:
                raise SvfError("%s of %s has bits beyond its length %d" % (name, command, length))
            given[name] = value
        if re.sub(r"(TDI|TDO|MASK|SMASK)\s*\([0-9A-F\s]*\)", "", text).strip():
            raise SvfError("%s: not understood: %s" % (command, text))
        last = self.last[command]
        if last.get("length") != length:
            last.clear()
            last["length"] = length
            last["MASK"] = (1 << length) - 1
            if "TDI" not in given:
                raise SvfError("%s of a new length %d needs TDI" % (command, length))
        last.update({name: value for name, value in given.items() if name != "TDO"})

        self.ordinal[command] += 1
        kind = command.lower()
        self.out.append("%s %d %d %d %d" % (kind, self.ordinal[command], self.line, length, self.ir))
        self.move("IRCAPTURE" if command == "SIR" else "DRCAPTURE")
        self.cycle(0)
        for bit in range(length):
            expected = -1
            if "TDO" in given and (last["MASK"] >> bit) & 1:
                expected = (given["TDO"] >> bit) & 1
            self.cycle(1 if bit == length - 1 else 0, (last["TDI"] >> bit) & 1, expected, bit)
        self.move(self.end[command])
        if command == "SIR":
            self.ir = last["TDI"]
        self.out.append("end %d %d" % (self.ordinal[command], self.line))

    def runtest(self, arguments):
        words = list(arguments)
        if words and words[0] in STABLE:
            self.run_state = self.run_end = words.pop(0)
        cycles = 0
        seconds = 0.0
        if len(words) >= 2 and words[1] in ("TCK", "SCK"):
            if words[1] == "SCK":
                raise SvfError("RUNTEST on SCK is not supported")
            cycles = int(float(words[0]))
            words = words[2:]
        if len(words) >= 2 and words[1] == "SEC":
            seconds = float(words[0])
            words = words[2:]
            if self.frequency is None:
                raise SvfError("RUNTEST in seconds needs FREQUENCY")
        if len(words) >= 3 and words[0] == "MAXIMUM" and words[2] == "SEC":
            words = words[3:]
        if len(words) >= 2 and words[0] == "ENDSTATE":
            if words[1] not in STABLE:
                raise SvfError("ENDSTATE %s is not a stable state" % words[1])
            self.run_end = words[1]
            words = words[2:]
        if words:
            raise SvfError("RUNTEST: not understood: %s" % " ".join(words))
        if seconds:
            cycles = max(cycles, math.ceil(seconds * self.frequency - 1e-9))
        if cycles <= 0:
            raise SvfError("RUNTEST of no cycles")
        self.move(self.run_state)
        stay = NEXT[self.run_state].index(self.run_state)
        for _ in range(cycles):
            self.cycle(stay)
        self.move(self.run_end)


def main():
    parser = argparse.ArgumentParser(description="SVF files to tck-cycle vectors for the netlist benches")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("svf", nargs="+")
    arguments = parser.parse_args()
    out = []
    converter = Converter(out)
    try:
        for path in arguments.svf:
            converter.file(path)
    except (SvfError, OSError) as error:
        print("svf_vectors: %s" % error, file=sys.stderr)
        return 1
    out.append("done")
    Path(arguments.output).write_text("\n".join(out) + "\n")
    cycles = sum(1 for line in out if line.startswith("c "))
    compared = sum(1 for line in out if line.startswith("c ") and line.split()[4] != "-1")
    print("%s: %d tck cycles, %d tdo bits to compare" % (arguments.output, cycles, compared))
    return 0


if __name__ == "__main__":
    sys.exit(main())
